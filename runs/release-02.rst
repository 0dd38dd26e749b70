release-02: make signoff from a clean checkout on the layout of signoff-08
==========================================================================

``make signoff`` (8 threads, ``-j 8`` for sign-off) on a fresh clone of commit 11dab5a in a
folder of its own, with an empty ``build/`` and an empty HOME, and with nothing else running
on the machine. It rebuilt the engine from the RTL, ran the engine's whole sign-off, wrote the
views, built the pair and ran the pair's whole sign-off, then compared the views with the
layout's own timing. It took 96 minutes (11:13 to 12:50) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS vega_sqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vega_pair (not signed off): 26 passed; open: ir, sdc; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   views against timing: PASS (0 failures, tolerance 5 ps)

- The rebuilt layout is the one of signoff-08: the finished DEF (md5 afb841d1...) equals the one
  in the project's own build folder and in the clone of ci-08, so the clock sizing of the ECO
  repeats from the committed files.
- The engine's figures equal signoff-08's (setup +8.5 ps, hold +7.5 ps, 126.97 mW, IR 1.96%),
  and the pair's equal pair-07's (setup +10.6 ps, hold +35.6 ps, IR 2.67%); the check
  ``record``, which compares them with runs/signoff.csv, passed at both levels. The check
  ``lock`` had nothing to judge in that folder, since the locked limits are read from beside the
  project's own folder; signoff-08 and pair-07, run in the project's folder, passed it.
- The pair stays open on the rows of signoff/pending that pair-07 lists: the sdc check's ranges
  for the view-derived chain delays and the scan ports, and IR as a 'tool:' row.

Commits after 11dab5a change the Makefile's comment on ``ECO_CLOCK_CAP``, the README, the
documents and runs/; none is read by ``make signoff``'s steps.
