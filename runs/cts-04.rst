cts-04: clock tree trials with the port buffers given back, and the root buffer they brought
==========================================================================================

The layout of signoff-06 misses the project's insertion limit (387.2 ps at SS against 380 ps),
and the port buffers of runs/port-03, which mend the pair's seam slew, came with a tree of
431.6 ps. Each trial below is a whole build to the finished layout in a separate work tree
(RTL and flow of 67e8c9a, with the port buffers of 91be58c given back before sizing), judged by
``make clock-tree STAGE=finish`` on extracted wires. "Estimate" is the tree builder's own figure
(CTS-0901) after the tree.

=====  ======================================================  =======  ===================  ===========================
Trial  Change against port-03                                  Threads  Estimate at SS (ps)  Registers at SS (ps), skew
=====  ======================================================  =======  ===================  ===========================
T1     clock wire estimate of M5 (19.3 ohm/um, 0.172 fF/um),   8        330.9 to 395.8       327.9 to 420.4, 92.5
       trees of BUFx12f only
T2     clock wire estimate weighted by the routed tree's       7        358.4 to 389.9       365.4 to 431.6, 66.1
       layers (27.8 ohm/um, 0.179 fF/um)
T3     leaf clusters at most 20 um across                      7        388.4 to 415.2       379.2 to 456.9, 77.7
T4     as T3, and clock gates may be copied                    8        388.4 to 415.2       379.2 to 456.9, 77.7
T5     each clock gate moved to the mean of its registers      8        373.7 to 397.6       374.3 to 427.4, 53.1
       before the tree
T6     the clock ports left out of the port buffering          8        344.1 to 371.5       332.9 to 383.9, 51.0
=====  ======================================================  =======  ===================  ===========================

- T1: the kit's platform estimates clock wires at 51.4 ohm/um; M5 carries 19.3. With M5's
  figures and BUFx12f alone the tree came out worse in skew at every corner (74.4 ps at TT,
  64.9 ps at FF) and with 94.9 ps of clock slew at SS.
- T2: the routed tree of signoff-06 lies 20.4% on M2, 15.4% on M3, 41.6% on M4, 21.7% on M5 and
  1.0% on M6. The estimate weighted by those shares changed the builder's own figure, but the
  routed tree gave port-03's figures (431.6 ps at SS; skew 66.1, 62.4 and 62.0 ps at SS, TT and
  FF): the setting did not change the tree that was drawn. Its latest 27 registers (slew 164 to 166 ps at SS) hang on one leaf buffer
  whose 32 registers spread over 27 x 45 um, behind the clock gate of the voxel window's line
  registers.
- T3: a 20 um bound on leaf clusters made 5,198 clock buffers instead of 1,965 and added levels.
  T4: no clock gate was copied; the layout is T3's.
- T5: on the layout of signoff-06 the latest register sits behind ``u_banks.read_gates[4]`` at
  x = 350 um, whose registers reach to x = 165 um, and the branch behind that gate takes 145 of
  the 387 ps. With every gate moved to its registers (the farthest by 170 um) the skew met its
  limit (53.1 ps) but the gates took their clock later and the insertion rose.

The common cause. Reading the clock path of T2's latest register showed the root of the tree on
a BUFx2 named ``port_clk``, driving a net that carries dont_touch: the port buffering of
91be58c had treated ``clk`` and ``ring_clk`` as signal ports (their nets are not yet marked as
clocks before sizing), so every trial and port-03 started its tree on a BUFx2 at the pin, 28.5 ps
after the port, and the tree's first buffer behind it reached 51.1 ps. In the layout of
signoff-06 the port drives the tree's first buffer (BUFx12f, 23.0 ps). The 19 buffers that
port-03 and these trials added were the 17 chain ports and the two clock ports.

T6 leaves the clock ports out of the port buffering (flow/port_nets.tcl of a4a0e93, which finds
them as the sources of the constraints' clocks): 17 buffers are added, at the 17 chain ports,
and the tree starts at the port again. Against the layout of signoff-06 (387.2 ps and 55.3 ps
at SS) the tree is earlier and tighter at every corner:

======  ==================  ==========  ==================================
Corner  registers (ps)      skew (ps)   clock slew at the registers (ps)
======  ==================  ==========  ==================================
SS      332.9 to 383.9      51.0        70.5
TT      258.8 to 298.5      39.7        53.0
FF      215.8 to 254.1      38.3        48.7
======  ==================  ==========  ==================================

The latest clock pin at SS is the bank ``u_banks.u_grad3.u_macro`` (383.9 ps; the latest flop
382.0 ps), so the insertion limit of 380 ps is still missed by 3.9 ps at SS; TT and FF meet it.
The router left 0 violations, and the flow's own timing after the ECO reads +10.3 ps of setup
and +9.2 ps of hold. The flow keeps T6 (commit a4a0e93); its whole sign-off is runs/signoff-07.

What was learnt about the tree. Of the settings tried, none moved the routed tree below the
stock builder's own draw: the wire estimate does not change it (T2), bounding the leaves or
moving the gates adds levels or delays the gates (T3, T5), and the M5 estimate with one cell
size spreads it (T1). The one cause that moved it was outside the builder, a cell at its root.
