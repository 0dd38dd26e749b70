release-04: make signoff from a clean checkout of release 1.2
=============================================================

``make signoff`` (8 threads, ``-j 8`` for sign-off) on a fresh clone of commit 3cee14b in a folder
of its own, with an empty ``build/`` and an empty HOME, and with nothing else heavy on the
machine. It rebuilt the engine from the RTL, ran the engine's whole sign-off, wrote the views,
built the pair, ran the pair's whole sign-off and the pair's own drop check with its failing
cases, then compared the views with the layout's own timing. It took 70 minutes (02:00 to 03:10)
and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS vega_sqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   PASS VDD pair's grid 0.363% (2.54 mV) at clkbuf_leaf_0_clk (20.14, 94.23), limit 0.5%
   PASS VSS pair's grid 0.377% (2.64 mV) at clkbuf_leaf_0_clk (20.14, 93.96), limit 0.5%
   FAIL pair_ir: VDD: the feed point M9 (58.76, 26.4) lies on no wire of VDD      (pair-ir-test, expected)
   FAIL VDD pair's grid 0.746% (5.22 mV) at clkbuf_leaf_0_clk (20.14, 94.23)       (pair-ir-test, expected)
   views against timing: PASS (0 failures, tolerance 5 ps)

- The rebuilt layouts are those of signoff-10 and pair-09: the finished DEFs (engine md5
  73435a5f..., pair md5 cf2becb6...) equal the ones in the project's own build folder.
- The engine's figures equal signoff-10's (setup +22.3 ps, hold +8.8 ps, 126.08 mW), and the
  pair's equal pair-09's; the check ``record``, which compares them with runs/signoff.csv, passed
  at both levels (17 of 17 items each). The check ``lock`` had nothing to judge in that folder,
  since the locked limits are read from beside the project's own folder; signoff-10 and pair-09,
  run in the project's folder, passed it.
- The pair stays open only on IR, where sign-off draws each engine at one node; ``make pair-ir``
  stands in for it and passed on this run's watts.

Commits after 3cee14b change the specification's clocking section, the integration notes, the
README and runs/; none changes what ``make signoff``'s steps do.
