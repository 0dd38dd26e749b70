equiv-01: the equivalence test's fault on the netlist of signoff-07
==================================================================

``make equivalence-test STAGE=finish`` on the layout of signoff-07 (4 threads, beside the pair's
sign-off run) ended with no answer after the checker's 900 s budget, where on the netlist of
signoff-06 the same gate (``_158705_`` of the update unit, made an OR2) had been found in 520 s.
The reset job of the test and of ``make equivalence`` reported that it counted no reset tick, as
the design has two clocks.

Jobs run by hand in copies of the test's folder, each from the reset, 4 threads, 900 s:

==============================================================  ====================  ================
Fault                                                           reset ticks counted   Result
==============================================================  ====================  ================
update unit, ``_158705_`` (the test's)                          no / rounds of both   no answer / no answer
update unit, ``_170846_`` (the next by the same rule)           no                    no answer
geometry unit, ``_134793_`` (the same rule for that unit)       no / rounds of both   no answer / no answer
ray ports, ``_134811_``, an AND2 in front of a port register    rounds of both        no answer
the buffer at ``ray_in_ready`` made an inverter                 rounds of both        found, 249 s
the real netlist (the proof of ``make equivalence``)            rounds of both        equivalent, 28 s
==============================================================  ====================  ================

What followed: the reset job counts its ticks as rounds of both clocks (b7b4956), the test of the
update unit stays in with the pending row ``equivalence_test:update_unit`` for a no answer, and
``make equivalence-test-port`` (the inverted port) must find its difference (5dd20b4). In CI at 8
threads the update unit's test then found its difference in 458 s and the port test in 221 s
(runs/ci-07). The checker's lines are in ``tools/equivalence_runs.txt``. The AND2 of the ray
ports was picked by a trial selection rule that was not kept.
