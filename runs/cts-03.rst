cts-03: the planned clock trunk against the stock tree
======================================================

The architecture plans a buffered trunk from the west pin along the strip on M6 and M7, with SLVT
trunk cells, taps at fixed columns and the west taps padded to the east end's arrival. We built it
as a script that finds its objects by query (``runs/cts-03/clock_trunk.tcl``): eight taps at the
centres of eight equal columns, each driving every clock pin of ``clk`` in its column (registers,
clock gates and banks), joined in pairs level by level at the middle of their span, so that every
tap has the same cells and the same length of wire behind it and the west taps are padded by the
way back from the middle. A repeater halves the run from the pin to the middle. Trunk cells are
BUFx16f in SLVT, the trunk's nets carry a rule of double width and spacing on M6 and M7, and
cells and nets are dont_touch. The tree builder then built the leaf trees below the taps.

Both trees were built by ``runs/cts-03/trial.tcl`` on the same placement (RTL of 096f8da, stock
flow of 87d53d5) with the committed tree settings (``-max_slew 50``), SS libraries only, and
measured after detailed placement, once with the placement estimate and once on global routes.

=====================================  ==================  ==================
Figure at SS (ps)                      stock tree          trunk
=====================================  ==================  ==================
tree builder's own estimate            317.7 to 350.1      321.9 to 443.7
skew, tree builder's estimate          32.4                121.8
registers, placement estimate          333.6 to 367.6      302.0 to 430.3
registers, global routes               350.3 to 432.2      341.1 to 512.7
skew, global routes                    81.9                171.6
trunk: tap inputs, global routes                           226.8 (west), 229.2 (east)
=====================================  ==================  ==================

The trunk matched its taps as planned (2.4 ps apart), but it is slow and it breaks the balance
below it. Each trunk stage took 38 to 55 ps on global routes, so the taps see the clock only at
227 ps, where the stock tree's fourth level (about 190 ps) already drives its leaf buffers. The
columns are also very unequal: the clock gates stand where their logic is, so the taps drive
from 85 to 1,536 pins, of which up to 163 are gates with 100 to 900 registers behind them. The
tree builder balances each tap's tree on its own, and it cannot move the taps against each other
once the trunk is fixed, so the columns end 100 to 170 ps apart. We did not build the trunk into
the flow.

The stock tree of the same RTL, routed and through the ECO (flow of 87d53d5, 8 threads), meets
both limits at every corner in both modes (``make clock-tree STAGE=finish``):

======  ==================  ==========
Corner  registers (ps)      skew (ps)
======  ==================  ==========
SS      311.1 to 360.0      48.9
TT      238.5 to 285.4      46.9
FF      197.0 to 245.7      48.7
======  ==================  ==========

By stage at SS: 333.6 to 367.5 ps after the tree (placement estimate), 346.9 to 431.1 ps on
global routes and 311.1 to 360.0 ps extracted after routing, so the global-route estimate is
pessimistic by 70 ps for this tree, and a tree is judged here on extracted wires. The latest
register's clock passes the pin (4 ps), the root (19 ps), four levels of the strip's tree (165
ps), a clock gate (38 ps) and three levels behind it (119 ps).
