port-04: port buffers at their pins, clock gates with their enables, chain outputs in SLVT
==========================================================================================

On the layout of signoff-08 the views read 31 clock-to-output arcs of ``ray_out_data`` up to
8.9 ps early at SS, because the port buffers of the pins above the bank columns stood 7 to 13 um
away: the rows between a column and the core edge lie under a placement keep-out, so the
legalizer pushed each buffer to the end of the keep-out, and the view leaves out the wire from
the buffer to the pin. Three builds followed, each from the synthesis of signoff-08 with the
whole flow at 8 threads in the project's folder. Setup and hold are the ECO stage's own timing
on extracted wires at SS and FF, unless marked as sign-off's.

=====  ====================================================  ==============  ==============  ============================
Build  Change (commit)                                       Setup / hold    Insertion SS    Pair, flat SS
                                                             (ps)            (ps)
=====  ====================================================  ==============  ==============  ============================
A      keep-outs start two rows above the core edge, so      -12.4 / +5.2    376.6           not built
       every port buffer stands at its pin (0d9352b)
B      as A; clock gates moved to their registers with the   +0.4 / +8.6;    373.2           ``ray_out_valid`` -11.1
       cells that drive only their enable (d45841b)          sign-off +3.7
C      as B; each cell on the latest path to every chain     +0.4 / +8.6     373.2           ``ray_out_valid`` +46.8,
       output swapped to SLVT in the ECO (978d0d6)                                           all groups pass
=====  ====================================================  ==============  ==============  ============================

- A: every port buffer lies within 3.2 um of its pin (center to center, from up to 13 um). Setup
  fell to -12.4 ps after the ECO, on the classifier's hit decision (``middle_win_hi[8]`` to 28
  bits of ``middle_data``). The cause lay earlier: after the tree, repair started at -627 ps on
  the enable pin of ``u_banks.read_gates[8].u_read_gate.u_icg``. The placer had left that read
  gate and its enable flop at x = 288 um, 170 um from the 128 flops it gates; the tree builder
  moved the gate to them (it moved 162 of 163 gates, up to 245 um) and left the enable flop, and
  the repair after the tree spent its steps on that path and stopped at -230.8 ps (-78.4 ps on
  signoff-08).
- B: before the rows are legalized, each gate farther than 20 um from the middle of its
  registers is moved there with up to two cells that drive only its enable (157 gates), so the
  long wire falls on the enable flop's input, which is clocked at the leaves. Repair after the
  tree ended at -84.9 ps, the ECO at +0.4 ps, and sign-off's slack check read setup +3.7 ps and
  hold +8.5 ps (``--only slack``). The pair built on it missed setup at its outer port
  ``ray_out_valid`` by 11.1 ps at SS against the neighbour's figures: the engine's own 35% budget
  left that path 130 ps, so the rounds had kept it in LVT and RVT cells (637.5 ps to the pin
  against 619.4 ps on signoff-08), while the neighbour's ``ray_in_valid`` needs more than its own
  35% of the period.
- C: the ECO swaps each cell on the latest path to every chain output on ``clk`` to its SLVT
  twin before its last repair (278 cells, the same footprints and wires). The rounds are those of
  B; the chain outputs' clock-to-output fell, and the pair's outer ports pass (table of
  runs/pair-08).

Layout C, read by the project's checks (``make`` targets with ``STAGE=finish``):

====================================  =====================================================
Check                                 Figure
====================================  =====================================================
views against timing (5 ps)           PASS; every arc but the three bounded inputs within
                                      2.03 ps at SS (``ray_out_data[56]``), 1.20 ps at TT
                                      and 0.85 ps at FF
clock tree                            333.6 to 373.2 ps, skew 39.6 ps at SS; 257.7 to 293.7,
                                      36.0 at TT; 216.6 to 252.9, 36.4 at FF
cells                                 SLVT 11.4%, LVT 15.1%, RVT 73.6%; utilization 72.3%
scan shift, reset check               PASS (16 chains flushed; 78 core samples)
equivalence                           EQUIVALENT in both jobs, 32.7 s and 33.7 s
====================================  =====================================================

The flow mends of de6c7fe left the rounds as they were: in build A, the clock cap's first
legalization left an overlap once (``check_placement`` failed with DPL-0033) and the second pass
moved two clock buffers by 0.11 um; in C no round needed it. ``flow/views.tcl`` was seen to fail
on a scratch constraint file that puts ``ring_clk`` on ``test_mode``, which reaches no register
("views: ring_clk reaches no register", exit 1), where it had written a mean of 0.0 before.

Not kept: a views constraint file with a false path from ``rst_n``, ``ring_rst_n`` and
``scan_en`` was tried on the layout of signoff-08. It gives views without the three arcs, and a
bound from the pair's ``rst_n`` port to the engines' pins is then timed as an internal path end;
the split of the reset's bound between the pair and the engine is not in the specification, so
the three rows of signoff/pending stay.
