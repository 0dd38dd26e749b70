ci-05: the test command on a fresh clone of 677612f
===================================================

We ran ``bash .ci/run`` on a fresh clone of commit 677612f beside the pair's first whole run of
pair-04. It ended ``34 passed, 1 failed`` in about 42 minutes. The clone's flow rebuilt the
layout of signoff-06 exactly (finished DEF with SHA-256 6eed4797102df26e..., the same as the
signed-off one).

The failed step was ``equivalence fails on a changed gate``: on this netlist the checker gave no
answer on the test's fault from any power-up (exit 2 after 557 s: it made paired registers differ
but found no trace to a port). The same happened in the project's folder (554 s). Commit 01aaa57
adds a second equivalence job that starts from the reset; from there the checker found the
difference at ``u_banks.u_image1.u_macro.ce_in`` in 520 s, and the good netlist proves in both
jobs. runs/ci-06.rst records the test command on the commit that carries it.
