release-05: make signoff from a clean checkout of release 1.3
=============================================================

``make signoff`` (8 threads, ``-j 8`` for sign-off) on a fresh clone of commit ec325f0 in a folder
of its own, with an empty ``build/`` and an empty HOME. It rebuilt the engine from the RTL, ran
the engine's whole sign-off, wrote the views, built the pair, ran the pair's whole sign-off and
the pair's own drop check with its failing cases, then compared the views with the layout's own
timing. It took 103 minutes (14:26 to 16:09), with nothing else heavy on the machine, and ended with
exit 0; release-04 took 70 minutes for release 1.2.

.. code-block:: text

   SIGNOFF PASS vega_sqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   PASS VDD pair's grid 0.382% (2.68 mV) at clkbuf_leaf_1_clk (20.47, 141.21), limit 0.5%
   PASS VSS pair's grid 0.401% (2.81 mV) at clkbuf_leaf_1_clk (20.47, 141.48), limit 0.5%
   FAIL pair_ir: VDD: the feed point M9 (58.76, 26.4) lies on no wire of VDD      (pair-ir-test, expected)
   FAIL VDD pair's grid 0.771% (5.40 mV) at clkbuf_leaf_1_clk (20.47, 141.21)      (pair-ir-test, expected)
   views against timing: PASS (0 failures, tolerance 5 ps)

- The rebuilt layouts are those of signoff-11 and pair-10: the finished DEFs (engine md5
  38cb62bd..., pair md5 5066e1bd...) equal the ones in the project's own build folder.
- The engine's figures equal signoff-11's (setup +16.5 ps, hold +8.3 ps, 126.69 mW), and the
  pair's equal pair-10's; the check ``record``, which compares them with runs/signoff.csv, passed
  at both levels (17 of 17 items each). The check ``lock`` had nothing to judge in that folder,
  since the locked limits are read from beside the project's own folder; signoff-11 and pair-10,
  run in the project's folder, passed it.
- The pair stays open only on IR, where sign-off draws each engine at one node; ``make pair-ir``
  stands in for it and passed on this run's watts.

Commits after ec325f0 change the verification page, the README and runs/; none changes what
``make signoff``'s steps do.
