ci-08: the test command on a fresh clone of 8539902
===================================================

``bash .ci/run`` ran on a fresh clone of commit 8539902 (the flow of 91804b7 with the records of
signoff-08), beside the pair's whole run of pair-07. It ended ``36 passed, 0 failed`` in 42
minutes (10:29 to 11:11). The clone's flow rebuilt the layout of signoff-08 exactly (finished DEF
md5 afb841d1..., the same as in the project's folder), so the clock sizing of the ECO repeats
from the committed files.

- Equivalence: both jobs proved the final netlist (28 s and 29 s in the checker). The test with
  the update unit's changed gate found the difference at ``u_banks.u_image1.u_macro.ce_in`` in
  427 s of its 900 s budget at 8 threads; the test with the buffer at ``ray_in_ready`` made an
  inverter found its difference in 224 s.
- The abutment level's steps ran on the pair built around the new engine: its early sign-off,
  flat timing (seam and scan groups), the chain-delay check against the new views and its failing
  case with a moved figure or a moved mean arrival, and its bench.

Later commits change runs/, the documents, the README and the text of rows of signoff/pending,
which no step of the test command reads except as the pending list (the rows' keys are
unchanged).
