signoff-10: whole sign-off run of the engine for release 1.2
============================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built at 8 threads in the
project's folder with the flow of commit 23a61ca (build F of runs/margin-01): the classifier's
take off the hit test, the residual unit's weight byte a cycle ahead, the divider's compares from
its borrows, the registered marker release, the clock tree of SLVT buffers with the slew guards
of the ECO, the ECO's setup aim of 15 ps with the chain outputs repaired against 360 ps outside,
and the constraints that split the bounds of ``rst_n``, ``ring_rst_n`` and ``scan_en``. Finished
DEF md5 73435a5f..., database sha256 53d07411584e.... The run took 28 minutes and ended
``SIGNOFF PASS`` with 28 checks passed and six not applicable. It wrote the engine's rows of
runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 849 s
           note: not a full proof: 699 of 103826 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 1525 s
   PASS  clocks       16 of 16 items passed, 1645 s
   PASS  constrained  19 of 19 items passed, 1645 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-10.png

================================  ==========================  ==========================
Figure                            signoff-09 (81bb54b)        signoff-10 (23a61ca)
================================  ==========================  ==========================
setup at SS, func                 +3.7 ps                     +22.3 ps
setup at SS, shift                not recorded                +231.1 ps
hold (FF)                         +8.5 ps                     +8.8 ps
port registers from the mean, SS  29.4 ps (limit 35.45)       12.8 ps
largest clock slew at TT          46.1 ps                     48.3 ps
IR drop, VDD and VSS              1.84%, 1.93%                2.18%, 1.93%
power at TT, workload             126.8 mW                    126.1 mW
placed cells (sign-off's count)   150,630                     150,099
synthesized cells                 116,637                     117,594
utilization                       72.3%                       72.4%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
bench subset cycles               55,747                      55,749
================================  ==========================  ==========================

The worst setup path at SS is the entry transform's multiply stage, from
``u_geometry.u_entry_transform.stage2_scale`` to ``stage3_data``, one of the classes that the
ECO lifts to its aim; the classifier's hit decision, which limited every layout of release 1.1,
is no longer among the 3,000 worst endpoints (runs/margin-01). Hold is worst on a scan path of the
classifier at FF. The mutant check leaves the six survivors that doc/verification.rst explains.

The drop of VDD is worst at the clock leaf buffer ``clkbuf_leaf_1_clk`` (15.2 mV), drawn by
``scripts/drop_map.py`` from ``ir/VDD.voltage.csv``:

.. image:: signoff-10-vdd.png

The project's checks on the same layout: clock insertion 326.7 to 362.6 ps at SS with 35.9 ps of
skew (``make clock-tree STAGE=finish``; 248.7 to 284.6 ps and 35.9 ps at TT, 206.3 to 242.9 ps and
36.6 ps at FF), SLVT 10.2% (``make check-cells STAGE=finish``), 16 chains flushed (``make
scan-shift STAGE=finish``), the four-state reset check on the RTL and the netlist, equivalence in
both jobs (28.2 s and 29.4 s), the route check (setup +15 ps and hold +10.0 ps in the ECO's own
timing), the views against the layout's own timing (``make views``: every arc within 1.47 ps at SS, 1.03
ps at TT and 0.78 ps at FF, no arc on the three unclocked inputs, whose figures at SS of 172.9 ps
for ``rst_n``, 179.4 ps for ``ring_rst_n`` and 549.9 ps for ``scan_en`` lie within the engine's
shares of 300, 400 and 650 ps), early sign-off, and every ``-test`` target of these
checks.
