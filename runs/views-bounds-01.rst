views-bounds-01: shares of the unclocked inputs, views without their arcs
=========================================================================

The views of signoff-09 carried a setup arc on ``rst_n``, ``ring_rst_n`` and ``scan_en`` that the
view writer had made of the engine's whole bound less the clock insertion, up to 283.8 ps from
the layout's own timing. The constraints now split each bound between the array and the engine
(the specification, section "Clocks, resets and scan"), the views' constraints cut the three
pins, and ``make views`` writes the engine's figure beside each view and checks it. All runs were
made at 4 threads in the project's folder, on the RTL and flow of 572030f.

Shares read before the layout was final moved it, and each such build lost timing somewhere.
Builds A, H and I ran the whole flow, the others stopped at placement and were compared by DEF
checksum with the same stage built from the constraints of 572030f:

=====  =========================================================  ============================================
Build  Shares read in                                             Result
=====  =========================================================  ============================================
A      synthesis (func) and every stage of the flow: shift         new layout (DEF 6d45df1c); engine passes
       shares through the bypass, func shares to the               lock, sdc, constrained, exceptions and slack
       synchronizers, ``scan_en`` 650 ps                           (+5.3 / +9.4 ps); pair slack FAIL
--     synthesis only, ``ring_rst_n`` at 150, 200, 300 or 500 ps   another netlist; at 1,000 ps the same
--     the flow from the floorplan, synthesis unchanged            floorplan resized on the ring reset's path
--     flow: func shares to the synchronizers, or ``scan_en``      another placement
       650 ps
H      flow from the tree on, all shares                           finish setup -13.8 ps
I      flow from the tree on, ``scan_en`` 650 ps alone             finish setup -6.3 ps
J      sign-off modes and ``make views`` only (kept)               DEF 4a0bcf43, the layout of signoff-09
=====  =========================================================  ============================================

On A the pair missed setup at its output ``ray_in_ready`` in func at SS::

   fail output_setup/func/SS: -0.019857 ns (at least 0), u_north/ray_in_ready to ray_in_ready; 1 of 169 endpoints miss, by 0.01986 ns in all

The engine's clock-to-output of ``ray_in_ready`` had grown by about 104 ps (602.2 to 826.0 ps at
SS in the view against 498.2 to 722.3 ps), because the port synchronizer stood at y = 45 um, 58 um
further from the north edge than on signoff-09, behind a late leaf (384.9 ps). The figures
themselves were lower on A (163.1, 40.3 and 527.1 ps at SS), which shows how far they move
between builds. Synthesis and the layout flow therefore keep each pin's whole bound, and only
sign-off's func and shift and the views' check take the shares. The flow thus does not hold
``scan_en`` to its 650 ps; ``make views`` does.

Figures
-------

The engine's figures on the layout of J, from ``vega_sqs_CORNER.bounds`` (ps). The router's timer
agrees with each within 0.04 ps:

==============  =====  =====  =====  ===============  ============
Pin             SS     TT     FF     Engine's share   Margin at SS
==============  =====  =====  =====  ===============  ============
``rst_n``       237.7  164.8  123.0  300              62.3
``ring_rst_n``   72.8   47.2   36.3  150              77.2
``scan_en``     594.7  451.0  385.9  650              55.3
==============  =====  =====  =====  ===============  ============

Sign-off's timing (``build/signoff/views-engine``) reads ``rst_n`` at 226.1 ps and ``ring_rst_n`` at
76.7 ps at SS in func, with slacks of +73.9 and +73.3 ps. In shift the longest paths are
``rst_n`` to ``ray_out_valid`` at 1,774.6 ps against 2,000 ps and ``ring_rst_n`` to
``ring_out_valid`` at 2,122.8 ps against 2,400 ps. The flow's own timing with the input driver
reads ``scan_en`` at 600.6 ps. The pair's paths from its ports to the engines' pins take 46.4 ps
(``rst_n``, of 409 ps), 52.5 ps (``ring_rst_n``, of 3,850 ps) and, in the flow's mode with
sign-off's SS parasitics, 49.5 ps (``scan_en``, of 59 ps).

Checks on J
-----------

=======================================================================  =====================================
Check                                                                    Result
=======================================================================  =====================================
``make views STAGE=finish``                                              views PASS, views against timing PASS
                                                                         (0 failures), no pending row
``make views-test STAGE=finish``                                         passes: 1,171 failures on two corners,
                                                                         a cut table, 12 on the uncut view
                                                                         (arcs on all three pins), 2 on a
                                                                         share of 100 ps
engine ``--only lock,sdc,constrained,exceptions,slack``                  SIGNOFF PARTIAL, 5 passed, setup +3.7
                                                                         ps, hold +8.5 ps
``make early``                                                           SIGNOFF PARTIAL, 5 passed
``make pair``                                                            pair DEF 3f3f1b04
pair ``--only lock,sdc,constrained,exceptions,slack``                    SIGNOFF PARTIAL, 5 passed, setup +25.0
                                                                         ps, hold +37.1 ps
``make pair-flat-timing``, ``pair-early``, ``pair-chain-delays``         PASS
=======================================================================  =====================================

Both levels' constrained check notes ``timed by set_max_delay alone, with no port budget:
ring_rst_n, rst_n``. ``make pair-chain-delays`` failed on the views of A, whose mean arrival of
``clk`` at SS was 351.4 ps, until ``pair-chain-delays-write``; on J the generated blocks are the
committed ones again.

Not checked
-----------

- The whole sign-off runs of the engine and the pair, and the test command.
- The pair's flat timing: once the engines are flat their pins are hierarchical and end no path,
  so the pair's bounds to them time nothing there (the views' model times them).
- A flow that holds ``scan_en`` to its share, and a layout that meets the array's 59 ps for it.
