ci-09: the test command on a fresh clone of 89eee50
===================================================

``bash .ci/run`` ran on a fresh clone of commit 89eee50 (release 1.3, ec325f0, with the records
of release-05), with an empty HOME and nothing else heavy on the machine. It ended ``40 passed, 0
failed`` in 53 minutes (16:12 to 17:05). The clone's flow rebuilt the layout of signoff-11
exactly (finished DEF md5 38cb62bd..., the same as in the project's folder and in release-05).

- The new step ``make powerup-check`` passed: the bench's run ``powerup`` with the crossing's
  power-up request deposited, on the RTL.
- Equivalence: both jobs proved the final netlist (32.5 s and 35.9 s in the checker). The test
  with the update unit's changed gate found the difference at ``u_banks.u_image3.u_macro.ce_in``
  in 602 s of its 900 s budget at 8 threads; the test with the buffer at ``ray_in_ready`` made an
  inverter found its difference in 323 s.
- The abutment level's steps ran on the pair built around the new engine: its drop check on the
  watts of pair-10 (runs/pair-10-loads.tsv) with both failing cases, early sign-off, flat timing
  and its failing case, the chain-delay check against the new views and its failing case, and
  its bench.

Later commits change runs/, the layout note and the README, which no step of the test command
reads.
