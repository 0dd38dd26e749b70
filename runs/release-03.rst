release-03: make signoff from a clean checkout of release 1.1
=============================================================

``make signoff`` (8 threads, ``-j 8`` for sign-off) on a fresh clone of commit 3e061f8 in a
folder of its own, with an empty ``build/`` and an empty HOME, and with nothing else heavy on the
machine. It rebuilt the engine from the RTL, ran the engine's whole sign-off, wrote the views,
built the pair, ran the pair's whole sign-off and the pair's own drop check with its failing
case, then compared the views with the layout's own timing. It took 75 minutes (19:00 to 20:16)
and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS vega_sqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   PASS VDD pair's grid 0.360% (2.52 mV) at clkbuf_leaf_0_clk (20.14, 94.23), limit 0.5%
   PASS VSS pair's grid 0.374% (2.62 mV) at clkbuf_leaf_0_clk (20.14, 93.96), limit 0.5%
   FAIL pair_ir: VDD: the feed point M9 (58.76, 26.4) lies on no wire of VDD      (pair-ir-test, expected)
   views against timing: PASS (0 failures, tolerance 5 ps)

- The rebuilt layouts are those of signoff-09 and pair-08: the finished DEFs (engine md5
  4a0bcf43..., pair md5 66957cb3...) equal the ones in the project's own build folder.
- The engine's figures equal signoff-09's (setup +3.7 ps, hold +8.5 ps, 126.81 mW, IR 1.93%), and
  the pair's equal pair-08's (setup +25.4 ps, hold +37.0 ps, IR 2.66% on its 'tool:' row); the
  check ``record``, which compares them with runs/signoff.csv, passed at both levels. The check
  ``lock`` had nothing to judge in that folder, since the locked limits are read from beside the
  project's own folder; signoff-09 and pair-08, run in the project's folder, passed it.
- The pair stays open only on IR, where sign-off draws each engine at one node; ``make pair-ir``
  stands in for it and passed on this run's watts.

Commits after 3e061f8 change the README, the documents, runs/ and one comment of the Makefile;
none changes what ``make signoff``'s steps do.
