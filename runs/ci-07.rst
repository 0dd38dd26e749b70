ci-07: the test command on a fresh clone of e355642
===================================================

We ran ``bash .ci/run`` on a fresh clone of commit e355642, beside the last 40 minutes of the
release run (runs/release-01). It ended ``36 passed, 0 failed`` in 40 minutes (05:51 to 06:31).
The clone's flow rebuilt the layout of signoff-07 exactly (finished DEF md5 254d56d4..., the same
as in the project's folder and in the release run's clone).

- Equivalence: both jobs proved the final netlist (30 s and 32 s in the checker). The test with
  the update unit's changed gate found the difference at ``u_banks.u_image1.u_macro.ce_in`` in
  458 s of its 900 s budget at 8 threads; the same job at 4 threads beside a sign-off run had
  given no answer (the pending row ``equivalence_test:update_unit`` stays for that case). The
  new test with the buffer at ``ray_in_ready`` made an inverter found the difference in 221 s.
- Every other step passed as on ci-06; the new step is the inverted-port test, hence 36 steps.

Later commits change runs/, the documents, the README, tools/README.rst,
tools/equivalence_runs.txt and the text of one row of signoff/pending, which no step of the test
command reads except as the pending list (the row's key is unchanged).
