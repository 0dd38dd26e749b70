ci-06: the test command on a fresh clone of c848009
===================================================

We ran ``bash .ci/run`` on a fresh clone of commit c848009 with nothing else running on the
machine. It ended ``35 passed, 0 failed`` in about 40 minutes. The clone's flow rebuilt the
layout of signoff-06 exactly (finished DEF with SHA-256 6eed4797102df26e..., the same as the
signed-off one). The equivalence test's job from the reset found the difference in 512 s of its
900 s budget. Later commits change runs/, the documents and the README, which no step of the
test command reads, one comment of flow/port_nets.tcl (eae96f8), after which the flow
rebuilt the identical DEF (md5 9ff83217...) in the project's folder, and an unused column of the
pair's chain-port table in constraints/vega_pair.sdc, after which the pair's flat timing and
sign-off's slack and sdc checks read the same figures as pair-04.
