signoff-03: whole sign-off run of the final engine
==================================================

``signoff run signoff/vega_sqs.toml -j 10`` on the finish stage built from commit f8ade43 (RTL of
c5ce919: reset synchronizers that sample the pins and an OR for the test-mode bypass; port
buffers at the pins; timing-driven placement; ECO in up to three rounds). The run took 41
minutes and ended ``SIGNOFF FAIL`` with three failed checks: ir, clocks and record.

The run before it, on the layout of the committed flow of 9e68e0a (RTL of 17bd028, port buffers
at the pins; setup +6.3 ps after the ECO), was stopped after 20 minutes once these had
reported:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 359 s
           fail reset/rst_n: rst_n reaches u_projector.g_lane[0].u_lane.u_lane_gate.u_icg.ENA, which is no flip-flop ... and 198 more
           fail other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  slack        34 of 36 items passed, 745 s
           fail output_setup/func/SS: -0.14285 ns (at least 0), rst_n to ray_in_ready
           fail setup/func/SS: -0.034865 ns (at least 0), rst_n to u_control.marker_n[3]$_DFFE_PP_/D

The netlist covered the test-mode select of the reset synchronizers with a redundant AO222 term
(rst_n AND the other input), which case analysis on test_mode cannot cut. c5ce919 makes the
bypass an OR, and the shift-mode crossing entry now names rst_n alone. The flow's constraints
had bounded every rst_n path by the shift mode's 4 ns, so the flow never repaired rst_n to the
pins it gates; f8ade43 bounds those by one core period in the flow too. Both fixes are in the
layout of this run, whose flow closed at +9.9 ps setup and +9.7 ps hold after the ECO.

.. image:: signoff-03.png

.. code-block:: text

   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        14 of 14 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  crossings    6 of 6 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 726 s
   PASS  electrical   13 of 13 items passed, 1119 s
   PASS  slack        36 of 36 items passed, 1131 s
   PASS  rtl          7 of 7 items passed, 1507 s
   PASS  gatesim      20 of 20 items passed, 1579 s
   PASS  power        4 of 4 items passed, 1647 s
   PASS  mutants      2 of 2 items passed, 1826 s
   FAIL  ir           0 of 2 items passed, 1903 s
           fail drop/VDD: 4.6979 % (at most 2.5), 32.9 mV at u_resid.u_resid0.u_macro (23.48, 31.968)
           fail drop/VSS: 6.6403 % (at most 2.5), 46.5 mV at u_banks.u_image1.u_macro (197.144, 31.584)
   PASS  drc          3 of 3 items passed, 1925 s
   PASS  routing      6 of 6 items passed, 1993 s
   FAIL  clocks       13 of 16 items passed, 2430 s
           fail port_skew/func/SS/clk: 0.054669 ns (at most 0.03545), u_ports.slot1[55]$_DFF_P_/CLK at 0.38, mean 0.3253; 72 of 458 port registers over
   PASS  sdc          21 of 21 items passed, 2431 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vega_sqs: run once with --record, and commit it

Figures from its report:

=================================  =========================  ================================
Figure                             Value                      Limit or goal
=================================  =========================  ================================
setup slack, func SS               +14.9 ps                   0
hold slack, func FF                +6.9 ps                    0
bench_subset_cycles                55,747                     56,000
coverage, lines and branches       99.5% and 99.0%            90%
mutants, all and control           93.3% and 80.0%
clock latency (mean) at SS         325.3 ps
port skew at SS                    54.7 ps                    35.45 ps
clock-pin slew at TT               59.7 ps                    60 ps
static drop, VSS and VDD           6.64% and 4.70%            2.5%
power at TT, workload              126.4 mW (92.8 mW macros)
placed cells, synthesized cells    147,436 and 117,346
utilization                        72.0%
die                                529.20 x 105.84 um
router violations, DRC violations  0 and 0 (93,810 stock markers in 14 rules)
=================================  =========================  ================================

What stays open, each a row of signoff/pending:

- IR drop. The map (``runs/signoff-03-vss.png``, drawn by ``scripts/drop_map.py`` from the
  run's ``ir/VSS.voltage.csv``) is the picture of signoff-01: flat over the cells (at most
  2.2%), with one hot point in each SRAM. The grid trials of signoff-02 show the cure and its
  cost.
- Port skew. The stock tree puts some port registers 55 ps after the mean arrival. A tree
  that balances the port registers, or the planned trunk with padded west taps, is not built.
- Record. The record check needs a first run with ``--record``; runs/signoff.csv comes from that
  run (signoff-04) on the same layout.

Not judged here: the project's own clock tree figures (insertion 392.3 ps and skew 64.4 ps at
SS, both over, from ``make clock-tree STAGE=finish``), which are rows of signoff/pending too.

signoff-04, the same run with ``--record`` on the same layout and ``-j 4`` (71 minutes beside
other runs), wrote runs/signoff.csv (15 figures, written by the sign-off command) and gave the
same figures and verdicts: 26 checks pass, ir is open, and clocks failed only because the
port skew row of signoff/pending was added after that run had started.
