pair-01: the engine's views and the abutted pair
================================================

We wrote the engine's views from its finished layout (flow of 5a4b9d0) with ``make views
STAGE=finish``, built ``vega_pair`` on them with ``make pair`` and timed the seam with
``make pair-flat-timing``, all with the scripts of c52b4c7 and at most 4 threads. The views took
67 s for extraction and three corner runs (1.6 GB each). The pair took under a minute from
synthesis to the merged GDS, and a flat corner 11 s in 1.9 GB.

.. image:: pair-01.png

The picture shows M5, M8 and M9 of the GDS: ``u_north`` over ``u_south``, the west channel, the
strips north and south, and the M9 straps that run from the south edge to the north edge.

The first route left the 137 chain nets without wires, because their pins touch at the seam.
The router and the wiring check took them as connected, but extraction gave them no parasitics,
and sign-off's parasitics check failed at every corner. A hook after detailed routing now lays
one M5 segment of the pins' own width across the seam on each such net, within the two pins.

=====================================  ==================  ==================
Figure                                 first route         with seam wires
=====================================  ==================  ==================
chain nets wired                       0 of 137            137 of 137
sign-off parasitics, SS, TT and FF     fail (137 of 832)   pass
router violations                      0                   0
wiring faults                          0                   0
seam setup at SS, views and flat       -79.6, -80.1 ps     -79.6, -80.1 ps
=====================================  ==================  ==================

.. code-block:: text

   [INFO RSZ-0027] Inserted 173 BUFx3_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 169 BUFx3_ASAP7_75t_L output buffers.
   [INFO CTS-0901]  Latency 59.5 - 59.5 ps, skew 0.0 ps, largest slew at a register 20.6 ps, wire 126 um
   [INFO DRT-0199]   Number of violations = 0.
   seam: 137 nets wired across the seam
   [INFO PSM-0040] All shapes on net VDD are connected.

   corner check                  side      views      flat    diff
   ss     ready_south_to_north   setup     -79.6     -80.1    -0.5
   ss     in_ray_north           setup     381.9     -19.4  -401.3
   ss     reset_across           setup      -0.1    -285.2  -285.1
   FAIL flat ss ready_south_to_north setup -80.1 ps

The tree builder put one leaf buffer in front of each engine's clock pin, so the spine's own
hook had nothing to add. After routing the insertion delay to both ``clk`` pins is 42.9 ps early
and 50.7 ps late at SS with the views, the same on both engines to 0.1 ps.

Sign-off's timing group (``--only timing``, both modes, SS, TT and FF) passed parasitics,
corners, clocks, constraints, exceptions and SDC. Slack and electrical stay open: the seam miss
through ``ray_out_ready`` (-80 ps at SS), the port budgets that the views count from the clock
pin (-352 ps setup at the outputs, -277 ps hold at the inputs, at SS), the engine's own -0.8 ps
as a least period, and 20 chain nets whose slew reaches 467 ps. ``make pair-flat-timing``
failed as it should with the core period cut to 600 ps by ``VEGA_PAIR_PERIOD``, with five
misses, down to -394 ps on the reset bound.

A whole sign-off run in one call passed 7.8 GB in sign-off's own process within 90 s, past the
8 GB that a process may take on this machine, so we stopped it and ran the groups one at a time:

===============================================================  ====================================
Checks                                                           Result
===============================================================  ====================================
lock, design, bench, coverage, gatesim                           pass
mutants                                                          22 of 30 caught (73%, at least 85)
size, structure, equiv, rtl, crossings                           pass
placement, routing, grid, macros, power, ir                      pass, 1.6 GB at most
corners, parasitics, clocks, sdc, constrained, exceptions        pass
slack, electrical                                                open, as listed above
levels                                                           fail, no engine run on its GDS yet
drc, lvs                                                         not run: 8.2 GB within 2 minutes
===============================================================  ====================================

The crossings check first failed on the engines' own synchronizers, which the views hide, and
on the resets, which reach the engines' pins rather than flip-flops. The pair now lists its
resets as one crossing into the engines, and leaves the rest to the engine's own sign-off.

Not checked. The flat run reads the engine's SPEF once for both corners, since the kit has one
set of RC rules. DRC and LVS of the pair did not fit in memory, and no engine change was tried
for the seam miss or the slews.
