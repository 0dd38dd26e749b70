cts-05: clock buffers sized up above the latest clock pins, on the routed layout
================================================================================

The layout of signoff-07 meets every sign-off check but the project's insertion limit: 332.9 to
383.9 ps at SS against 380 ps (runs/cts-04, T6). Reading the clock paths of the latest pins
(a script of the session, not kept) showed them behind weak drivers that the tree builder had
sized for its balance on estimated wires:

- the bank ``u_banks.u_grad3.u_macro`` (383.9 ps) behind ``clkbuf_7_26__f_clk``, a BUFx2 of 58 ps
  that pads the SRAM's branch, and a BUFx8 leaf;
- twelve line registers of the voxel window (382.0 ps) behind ``clkbuf_leaf_33__035527_``, a
  BUFx3 driving 12 flops (47.5 ps), below the gate ``u_line_gate``;
- 210 clock pins on 29 leaves over 375 ps, so no change to a few cells gives the limit a margin.

The fix is a stage of the ECO (``flow/clock_cap.tcl``, commit 91804b7): on each round's extracted
wires, the leaf driver of the latest pin over ``ECO_CLOCK_CAP`` (374 ps) and the two buffers above
it are tried at every larger size, the trial with the earliest latest pin is kept, and the
round then routes the changed nets again and repairs the data paths. Each trial below is a whole
build to the finished layout from the same synthesis (RTL of signoff-07) in a separate work tree,
judged by ``make clock-tree STAGE=finish``; setup and hold are the flow's own timing of the
finished layout (SS and FF, extracted).

=====  ===============================================  ===========================  =======  =======  =======
Trial  Change                                           In the ECO (ps at SS)        SS (ps)  Skew SS  Setup /
                                                                                                       hold
=====  ===============================================  ===========================  =======  =======  =======
C1     first round only; the latest pin's leaf and      11 steps, 376.8 left         379.0    46.1     10.3 /
       the two buffers above, any larger size                                                          3.6
C2     as C1, and where two leaves tie at the latest    25 steps, none over 374      387.5    54.5     10.3 /
       pin, a step that lowers the sum over the cap                                                    8.5
C3     as C2, and the clock cells held in place while   25 steps, 377.3 after        378.9    46.0     10.4 /
       the rows are legalized after sizing              legalization                                   8.5
C4     as C3, in every round of the ECO                 25, 15, 4 and 5 steps;       375.9    42.9     10.3 /
                                                        375.6 after the last                           8.5
=====  ===============================================  ===========================  =======  =======  =======

- A first version judged each step by the sum of arrivals over the cap alone: on the layout of
  signoff-07 (tried in a session on its database, not built) it lowered that sum from 704 to
  324 ps in 20 steps while the latest pin went from 383.9 to 384.1 ps, because a larger parent
  slowed a sibling leaf that held the latest pin. It also reused two variable names of
  ``flow/eco.tcl``, which took every net of its first round for changed; the build was stopped.
  The version kept judges first by the latest pin and runs in a procedure of its own.
- C1 stopped with 72 pins over the cap: two leaves tied at 376.8 ps, and no single step made the
  latest pin earlier. Routing added 2.2 ps. The flow's hold fell to 3.6 ps (one path, from
  ``u_geometry`` into ``u_resid``) that the hold repair could not mend within its margin.
- C2 reached the cap in the ECO, but the finished layout read 387.5 ps: legalization had moved
  ``clkbuf_0__035509_`` (BUFx6f made BUFx10, in a full row beside a bank) 6 um from the clock
  gate that drives it, so the gate's output slew rose from 25.8 to 42.8 ps and the branch came
  out 12 ps later than judged on the old wires.
- A variant that allowed only sizes fitting in the free sites next to each cell (tried in a
  session on the database of signoff-07, not built) stopped at 381.6 ps: the buffers that matter
  sit in full rows.
- C3 holds every cell that drives a clock net while the rows are legalized, so that the
  neighbours make room; a second pass moved four buffers that had grown into a row's end cap by
  0.1 to 2.1 um. Legalization still moves flops, and with them the leaf wires: 377.3 ps in the
  ECO after it, 378.9 ps finished.
- C4 applies the cap again on each round's extraction. The finished layout reads:

======  ==================  ==========  ==================================
Corner  registers (ps)      skew (ps)   clock slew at the registers (ps)
======  ==================  ==========  ==================================
SS      333.0 to 375.9      42.9        70.2
TT      258.8 to 297.5      38.7        52.8
FF      215.8 to 257.6      41.8        48.7
======  ==================  ==========  ==================================

The SRAMs arrive at 346.5 to 373.5 ps at SS. The flow keeps C4 (91804b7). Its whole sign-off run
is runs/signoff-08.
