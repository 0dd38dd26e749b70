release-01: make signoff from a clean checkout
==============================================

``make signoff`` (8 threads, ``-j 8`` for sign-off) on a fresh clone of commit 000be1e in a
folder of its own, with an empty ``build/`` and an empty HOME, and with a CI run of another
clone beside it for its last 40 minutes. It rebuilt the engine from the RTL, ran the engine's
whole sign-off, wrote the views, built the pair and ran the pair's whole sign-off, then compared
the views with the layout's own timing. It took 87 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS vega_sqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vega_pair (not signed off): 25 passed; open: ir, slack, sdc; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   views against timing: PASS (0 failures, tolerance 5 ps)

- The rebuilt layout is the one of signoff-07: the finished DEF (md5 254d56d4...) and the
  database (sha256 ca0870c5af9e...) equal those in the project's own build folder, and the CI
  clone built the same DEF.
- The engine's figures equal signoff-07's (setup +8.2 ps, hold +7.5 ps, 126.94 mW), and the
  check ``record``, which compares them with runs/signoff.csv, passed at both levels. The
  check ``lock`` had nothing to judge in that folder, since the locked limits are read from
  beside the project's own folder; signoff-07 and pair-05, run in the project's folder, passed it.
- The pair stays open on the rows of signoff/pending that pair-05 lists (scan outputs' setup in
  func, the sdc check's ranges for the view-derived chain delays, and IR as a 'tool:' row).
- After the run, ``make layout-note`` in the same clone wrote ``doc/layout_note.rst`` of this
  layout.

Commits after 000be1e change the equivalence checker's reset job and tests (tools/tools.mk,
the Makefile, tests/cases/invert_port.py, .ci/run), signoff/pending (one new row for the
equivalence test), the documents and runs/. None of them is read by ``make signoff``'s steps
except tools/tools.mk, whose change touches only the equivalence jobs; the stage stamps that
include it rebuild the same layout (runs/ci-07).
