run,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
synth-01,synthesis,117982,32449,-691,-2389850,,,,first synthesis of the full RTL; area includes the 14 SRAMs (13760 um2)
place-01,placement,128623,35701,-1013,-5923440,-10.1,,,first placement; before any setup or hold repair; ideal clocks
cts-01,clock tree,137890,36717,-260,-241944,0.9,,,stock tree and repair after it; clk insertion 214 to 408 ps and skew 194 ps miss the targets
route-01,global route,137890,36717,,,,,,pin access failed on the 8 rotated banks (DRT-0073; 1624 pins)
route-02,detailed route,,,-343,,,24 edges,53,experiment with upright image and gradient banks; not the committed plan
route-03,global route,144012,37305,-305,-417488,-6.8,29410 tracks,,upright pairs as specified (25.92 um channels); commit 78f4be2; congestion over G1 and G2
route-03-grid,global route,147024,37633,-298,-398022,1.5,19087 tracks,,bank grid with one M6 pair in four over the banks
route-03-grid-m6,global route,148541,37762,-304,-363092,-4.5,17654 tracks,,bank grid and core M6 pairs at 10.8 um
route-03-channel-40,global route,150206,37752,-296,-286516,0.9,16767 tracks,,bank grid and 39.74 um channels
route-03-channel-52,global route,144510,37415,-176,-196423,-1.9,6078 tracks,,bank grid and 51.84 um channels; committed
route-03-channel-56,global route,147562,37564,-259,-267221,-0.9,15370 tracks,,bank grid and 56.16 um channels
route-03-channel-60,global route,147436,37625,-214,-328278,1.6,18916 tracks,,bank grid and 60.48 um channels
route-04,detailed route,257614,37596,-155,-152685,-1.5,16007 tracks,101,CI run of commit 5ca89ba; 51.84 um channels and the bank grid; M6 shorts over G1 and M4 faults at the seams of stacked banks
route-05,detailed route,255472,37540,-132,-110593,-5.7,16977 tracks,0,RTL of d2afec7; stacked banks 2.16 um apart and further router calls; routed with no violation
cts-02,global route,153071,38137,-173,-62157,0.7,18265 tracks,,stock tree of commit d43fdc3 (RTL of d2afec7); clk 395 to 465 ps at the registers and 70 ps of skew on global routes
cts-02-skew,global route,149300,37866,-153,-37074,-1.1,18084 tracks,,tree builder's skew limit of 40 ps; clk 423 to 525 ps and 102 ps of skew; M5 clock wire estimate gave the same tree
cts-02-trunk,global route,156340,38318,-118,-79778,-35.0,19399 tracks,,skew limit with double width and spacing on 402 trunk nets; clk 439 to 560 ps and 121 ps of skew
cts-02-slew,global route,151193,37870,-91,-36855,-11.3,16844 tracks,,leaf slew aim of 50 ps; one level less; clk 383 to 453 ps and 70 ps of skew; committed
cts-02-route,detailed route,262784,38137,-67,-13742,-1.7,,0,stock tree of commit d43fdc3; clk 354 to 411 ps and 58 ps of skew extracted
cts-02-slew-route,detailed route,262982,37870,-62,-12746,-12.0,,0,leaf slew aim of 50 ps; clk 339 to 397 ps and 58 ps of skew extracted; 74 ps clock slew at SS
eco-01,ECO,265406,38366,-6,-112,7.2,,0,stock tree of commit d43fdc3; setup swaps and sizing then hold repair on extracted wires; 8075 nets routed again
eco-01-slew,ECO,265549,38097,-16,-139,10.0,,0,leaf slew aim of 50 ps (cts-02); 2911 hold buffers; 8627 nets routed again; three setup ends in the gradient merge
ci-01,ECO,142718,38199,-0.8,-1.2,8.3,,0,CI of 9f082f9 from a fresh clone; 13 passed in 945 s; clk insertion 337 to 384 ps and 46.8 ps of skew
synth-02,global route,117496,38137,-173,-62157,0.7,,,synthesis with derate 0.05 and aim 0.88 on the RTL of d2afec7; against -183 ps and -181 ns with the stock estimate
pair-01,abutment level,351,112117,-80.1,,21.2,,0,two engines by their views on a 550.80 x 224.64 um die; seam setup -80 ps at SS through ray_out_ready in views and flat; clk insertion 42.9 to 50.7 ps at SS on both engines
place-02,detailed route,,38692,9.5,0,9.2,,0,RTL of 17bd028; timing-driven placement; route +1.8 ps; ECO +9.5 ps setup and +9.2 ps hold (f2 without it: -60.3 routed and -8.9 after the ECO)
port-01-f5,ECO,,,-42.1,-21936,2.4,,,port buffers at the pins and 50% for four handshake ports; ray_in_valid into the slot gate's enable
port-01-f6,ECO,,,-7.3,-141,8.7,,,port buffers at the pins and 50% for the two ready ports
port-01-f7,ECO,,,6.3,0,8.9,,,port buffers at the pins alone; committed (9e68e0a)
signoff-02-f8,ECO,,,-9.1,,10.1,,,bank M5 0.312 um and every second M6 pair; IR 3.31% VDD and 3.27% VSS
signoff-02-f9,ECO,,,-15.6,,3.1,,,f8 with M8 2.0 um every 10.8 um and M9 2.0 um; IR not run
signoff-02-f10,ECO,,,-16.3,,4.4,,,bank M5 0.312 um with the M8 and M9 of f9; IR not run
pair-02,detailed route,,,-15.6,,-295,,0,abutment level on the engine of f8ade43; seam data path -8.5 ps flat; ready path +2.7 ps flat; view-based port budgets fail by construction
signoff-03,sign-off,147436,24062,14.9,0,6.9,,0,"whole sign-off run of f8ade43 (RTL c5ce919); FAIL: ir 6.64%/4.70%, port skew 54.7 ps, record missing; 26 checks pass"
signoff-04,sign-off,147436,24062,14.9,0,6.9,,0,same layout as signoff-03 with --record; writes runs/signoff.csv; same figures
signoff-03a,sign-off,,,,,,,,whole run on the layout of 9e68e0a stopped after 20 minutes; crossings found rst_n through a redundant AO222 term and slack rst_n to ray_in_ready -143 ps; led to c5ce919 and f8ade43
ci-02,CI,,,,,,,,fresh clone of 980dde4; 28 passed and 1 failed (pair pending row keyed as a check)
ci-03,CI,,,9.9,0,9.7,,0,fresh clone of 5238a57; 29 passed and 0 failed
cts-03-stock,global route,,,,,,,,stock tree on the placement of the RTL of 096f8da in runs/cts-03/trial.tcl; clk 350.3 to 432.2 ps and 81.9 ps of skew on global routes at SS
cts-03-trunk,global route,,,,,,,,planned trunk of runs/cts-03/clock_trunk.tcl on the same placement; taps at 226.8 to 229.2 ps; clk 341.1 to 512.7 ps and 171.6 ps of skew; not built into the flow
flow-e1,ECO,,,9.9,0,8.6,,0,stock flow of 87d53d5 on the RTL of 096f8da at 8 threads; clk 311.1 to 360.0 ps and 48.9 ps of skew at SS extracted
g1,ECO,,,8.0,0,9.1,,0,grid of 114a87f on the RTL of 096f8da at 8 threads; IR 1.85% VDD and 1.94% VSS in sign-off; clk 326.7 to 376.5 ps and 49.8 ps of skew at SS; committed
g2,ECO,,,4.0,0,7.6,,37,g1 with M8 every 5.4 um at 6 threads; 37 router violations left; not run further
g3,ECO,,,-14.0,-1301,7.7,,0,g1 with the chain port registers placed at their pins (runs/port-02); clk 331.1 to 404.2 ps and 73.2 ps of skew; 138.7 ps clock slew
c2,ECO,,,0.4,0,7.5,,0,e89f4f8: routed tree evened out in the ECO; clk 354.3 to 394.1 ps and 39.9 ps of skew at SS; sign-off setup -3.7 ps (stopped whole run)
c3,ECO,,,1.6,0,7.5,,0,ECO to the 10 ps margin in four rounds; sign-off --only slack read -2.4 ps at SS
signoff-05,sign-off,150135,24203,4.2,0,7.0,,0,whole sign-off run of 1a126d6 with --record; SIGNOFF PASS with 28 checks; IR 1.95%/1.94%; port skew 13.3 ps; clk insertion 394.1 ps at SS (project check; pending)
pair-03,sign-off,,,-211.6,,-301.4,,3404,"whole sign-off run of the pair on the engine of 1a126d6 with --record; FAIL: drc (M4.W.3 inside u_north); open: ir (tool), slack, electrical, sdc; levels and mutants (96.7%) pass"
ci-04,CI,,,7.5,0,7.5,,0,fresh clone of 74ef7e6; 35 passed and 0 failed; the same finished DEF as signoff-05
e1-timing,sign-off,,,15.2,0,8.0,,,"--only slack,clocks,electrical on the layout of flow-e1: all pass; port skew 26.5 ps at SS against 35.45 ps, which showed the stock tree could meet it"
rct-trial,ECO,,,,,,,,repair_clock_tree -max_skew 40 on the ECO database of d0454c9 in a trial script: clk skew 60.3 to 45.6 ps at SS and insertion unchanged (398.3 ps); led to e89f4f8
rrt-trial,ECO,,,5.9,0,7.5,,,repair_routed_timing on the ECO database of c3 in a trial script: setup +1.6 to +5.9 ps; led to 1a126d6
e14-patch,ECO,,,10.6,0,7.8,,32790,9d8cd8d: M4 patches of 0.120 um over the bank landings; 6558 router shorts and 26232 non-rectangular shapes on M4; the routed clock repair undid its round (skew 84.9 ps); not signed off
e14,ECO,,,10.2,0,9.8,,0,34ad2df: 0.072 um bank landings; clk 374.9 ps and 57.3 ps of skew at SS; whole sign-off run stopped after 23 passed checks (DRC among them) when the next layout was built into its folder
signoff-06,sign-off,148221,24193,17.1,0,9.4,,0,whole sign-off run of b7c8ec0 with --record; SIGNOFF PASS with 28 checks; IR 1.85%/1.96%; port skew 25.3 ps; clk insertion 387.2 ps at SS (project check; pending); seam +15.5 ps flat and +8.0 ps with the views at SS
port-03,ECO,,,10,0,8.6,,0,91be58c in a separate work tree: port buffers given back before sizing; seam slew and views/flat agreement fixed; clk 431.6 ps and 66.1 ps of skew at SS; not kept (33a869e)
pair-04,sign-off,,,-173.1,,-246.9,,0,"whole sign-off run of the pair on the engine of signoff-06 with --record; OPEN: 24 passed; open: ir (tool; 2.70%/2.52% with sign-off 1.6d), slack (scan ports only), electrical (two seam nets' slew), sdc; DRC passes; seam +8.0 ps views and +15.5 ps flat at SS"
ci-05,CI,,,11.2,0,9.5,,0,fresh clone of 677612f; 34 passed and 1 failed (equivalence test: no answer from any power-up); the same finished DEF as signoff-06
ci-06,CI,,,11.2,0,9.5,,0,fresh clone of c848009; 35 passed and 0 failed in about 40 minutes; the same finished DEF as signoff-06
cts-04-t1,ECO,,,,,,,,port buffers of port-03 with the clock wire estimate of M5 and trees of BUFx12f; clk 420.4 ps and 92.5 ps of skew at SS; not kept
cts-04-t2,ECO,,,,,,,,port buffers of port-03 with the clock wire estimate weighted by the routed tree's layers; the routed tree equal to port-03's (431.6 ps and 66.1 ps at SS); not kept
cts-04-t3,ECO,,,,,,,,port buffers of port-03 with leaf clusters of at most 20 um; 5198 clock buffers; clk 456.9 ps and 77.7 ps of skew at SS; not kept
cts-04-t4,ECO,,,,,,,,as cts-04-t3 with clock gates allowed to be copied; none copied; the same layout
cts-04-t5,ECO,,,,,,,,port buffers of port-03 with each clock gate moved to the mean of its registers before the tree; clk 427.4 ps and 53.1 ps of skew at SS; not kept
cts-04-t6,ECO,,,10.3,0,9.2,,0,clock ports left out of the port buffering (a4a0e93); clk 332.9 to 383.9 ps and 51.0 ps of skew at SS; kept
signoff-07,sign-off,152010,24395,8.2,0,7.5,,0,whole sign-off run of the layout of a4a0e93 with --record; SIGNOFF PASS with 28 checks; IR 1.85%/1.96%; port skew 25.2 ps; clk insertion 383.9 ps at SS (project check; pending); seam +36.8 ps with the views and +37.3 ps flat at SS
pair-scan20,sign-off,,,-172.6,,-13.9,,,--only slack and electrical on the pair with 20 hold buffers on each scan input on clk (engine of signoff-06): scan_in on clk 4.4 ps short of hold at FF and scan_in[15] and [31] 13.9 ps; led to 24 and 6 buffers
pair-05,sign-off,,,-163.9,,26.9,,0,"whole sign-off run of the pair on the engine of signoff-07 with --record; OPEN: 25 passed; open: ir (tool; 2.69%/2.51%), slack (scan outputs in func at SS and TT), sdc; electrical and hold pass; seam +36.8 ps views and +37.3 ps flat at SS"
release-01,sign-off,152010,24395,8.2,0,7.5,,0,"make signoff on a fresh clone of 000be1e with an empty build folder: engine SIGNOFF PASS (28 checks) and pair SIGNOFF OPEN (25 passed; ir, slack, sdc) in 87 minutes; the same DEF as signoff-07"
ci-07,CI,,,10,0,9.2,,0,fresh clone of e355642; 36 passed and 0 failed in 40 minutes; the same finished DEF as signoff-07; the changed-gate equivalence test found its difference in 458 s at 8 threads
equiv-01,equivalence,,,,,,,,the equivalence test's fault gave no answer in 900 s on the netlist of signoff-07 at 4 threads; three other AND2 faults too; an inverted output port was found in 249 s; led to the reset ticks counted in rounds of both clocks and to equivalence-test-port
pair-06,sign-off,,,11.1,0,35.6,,0,whole sign-off run of the pair with --record after the scan ports on clk count from the engines' mean register arrival (251afb3; engine of signoff-07); OPEN: 26 passed; open: ir (tool; 2.67%/2.49%) and sdc; slack passes (scan_out +214.8 ps at SS was -163.9 ps); seam +39.2 ps views and +39.7 ps flat at SS
cts-05-c1,ECO,,,10.3,0,3.6,,,clock buffers above the latest clock pins sized up in the first ECO round (latest pin first; any larger size); clk 379.0 ps and 46.1 ps of skew at SS; two leaves tied at 376.8 ps in the ECO; not kept
cts-05-c2,ECO,,,10.3,0,8.5,,,as c1 and ties broken by the sum over the cap; none over 374 ps in the ECO but 387.5 ps finished: a BUFx10 moved 6 um from its clock gate by legalization; not kept
cts-05-c3,ECO,,,10.4,0,8.5,,,as c2 with every clock cell held while the rows are legalized; 378.9 ps and 46.0 ps at SS; flops moved by legalization left 377.3 ps in the ECO; not kept
cts-05-c4,ECO,,,10.3,0,8.5,,0,as c3 in every ECO round (91804b7); clk 333.0 to 375.9 ps and 42.9 ps of skew at SS; 297.5 ps at TT and 257.6 ps at FF; kept
signoff-08,sign-off,152095,24405,8.5,0,7.5,,0,whole sign-off run of the layout of 91804b7 with --record; SIGNOFF PASS with 28 checks; IR 1.85%/1.96%; port skew 25.4 ps; clk insertion 375.9 ps at SS (project check; met)
pair-07,sign-off,,,10.6,0,35.6,,0,whole sign-off run of the pair with --record on the engine of signoff-08 (pair built at 7c00864); OPEN: 26 passed; open: ir (tool; 2.67%/2.49%) and sdc; seam +38.7 ps views and +39.2 ps flat at SS; scan ports +178.4 ps and more at SS
ci-08,CI,,,10,0,8.5,,0,fresh clone of 8539902; 36 passed and 0 failed in 42 minutes; the same finished DEF as signoff-08; the changed-gate equivalence test found its difference in 427 s at 8 threads
release-02,sign-off,152095,24405,8.5,0,7.5,,0,"make signoff on a fresh clone of 11dab5a with an empty build folder: engine SIGNOFF PASS (28 checks) and pair SIGNOFF OPEN (26 passed; ir, sdc) in 96 minutes; the same DEF as signoff-08"
pair-06-timing,sign-off,,,11.1,0,35.6,,,--only timing on the pair rebuilt at 251afb3 (engine of signoff-07): every slack item passes; the pending row vega_pair:slack:output_setup has nothing under it and goes; the sdc check now reads the scan ports from the engines' clk pins (record: pair-06)
sdc-probe-1,sign-off,,,,,,,,"--only sdc on a copy of the pair constraints with the chain ports on 35% from the clock port (engine of signoff-07): the check printed the scan ports' group in full, [0.3214; 0.5696] ns in func; decided the sdc rows' text (record: pair-06)"
cts-05-c0,ECO,,,,,,,,first clock cap (one size step; judged by the sum over the cap alone): its names clobbered flow/eco.tcl's cell snapshot so round 1 took all 152122 nets for changed; build stopped (record: cts-05)
sdc-probe-2,sign-off,,,,,,,,--only sdc probe as sdc-probe-1 on the pair of pair-07: scan ports [0.3213; 0.5695] ns in func and [0.3213; 1.721] ns in shift; the sdc rows carry these figures (record: pair-07)
pair-ir-01,abutment level,,,,,,,,"make pair-ir on the pair of pair-07 with the watts of its whole run: pair's grid 0.369% on VDD and 0.383% on VSS at clkbuf_leaf_0_clk against 0.5% (PASS); with the engines' straps 1.351% and 1.277%; sign-off's one-node draw in the same solver 2.673% and 2.478% against its 2.67% and 2.49%; make pair-ir-test fails on the cut strap"
port-04-a,ECO,,,-12.4,-153.3,5.2,,,"keep-outs from two rows above the core edge, every port buffer within 3.2 um of its pin; a read gate left 170 um from its flops gave -627 ps at its enable after the tree (record: port-04)"
port-04-b,ECO,,,0.4,0,8.6,,,"as port-04-a with clock gates moved to their registers with their enable cells; sign-off --only slack +3.7 / +8.5 ps; the pair's ray_out_valid missed setup by 11.1 ps at SS (record: port-04)"
port-04-c,ECO,,,0.4,0,8.6,,,"as port-04-b with the cells on the paths to the chain outputs in SLVT (278); views within 2.03 ps but the bounded inputs; the layout of signoff-09 (record: port-04)"
signoff-09-first,sign-off,150637,,3.7,,8.5,,0,"whole run with --record on the layout of 978d0d6 (port-04-c): SIGNOFF FAIL on clocks alone, two voxel-window flops 33 um from their leaf at 71.5 ps of clock slew at TT against 60 (record: signoff-09)"
signoff-09,sign-off,150630,24233.5,3.7,,8.5,,0,"whole run with --record on the layout of 81bb54b: SIGNOFF PASS, 28 checks; IR 1.84%/1.93%; port skew 29.4 ps; clock slew 46.1 ps at TT; 126.8 mW (record: signoff-09)"
pair-08-first,sign-off,,,25.4,,37.0,,0,"whole run of the pair with --record at 8d6698c: SIGNOFF FAIL on lock alone (the windows set timing.port.against outside the locked files); 26 passed, IR open (record: pair-08)"
pair-08,sign-off,,30.95,25.4,,37.0,,0,"whole run of the pair with --record at 5995531: SIGNOFF OPEN on IR alone ('tool:' row, 2.66%/2.48%), 27 passed, sdc passes in both modes; make pair-ir 0.360%/0.374% (record: pair-08)"
release-03,sign-off,150630,24233.5,3.7,,8.5,,0,"make signoff on a fresh clone of 3e061f8 (release 1.1) with an empty build folder: engine SIGNOFF PASS, pair SIGNOFF OPEN on IR alone ('tool:' row), make pair-ir 0.360%/0.374% PASS, views PASS; the layouts of signoff-09 and pair-08; 75 minutes (record: release-03)"
win-sdc,sign-off,,,,,,,,"a helper's --only sdc and timing runs on the pair of signoff-08's engine with the new windows given against the pin: sdc 21 of 21, setup +10.5 ps at SS, ring inputs' hold at FF +60.1 ps without the channel buffers; a window from L at SS alone failed at TT; superseded by pair-08, where the lock refused 'against' (notes: integration notes, Port budgets of the pair)"
views-fp-probe,views,,,,,,,,"views of signoff-08's layout written from a views SDC with a false path from rst_n, ring_rst_n and scan_en: no arc on the three pins; a pair bound from rst_n to the engines' pins timed as an internal path end; not kept, the rows stay (record: port-04)"
pair-sdc-probe,sign-off,,,,,,,,"--only lock,sdc,slack,constrained,exceptions on the pair after the windows lost 'against' and outputs due before the clock pin were held to 1 ps: all five pass; decided commit 5995531 (record: pair-08)"
pair-rules-01,abutment level,,,,,,,,"make pair after an engine change (ECO setup margin 12 ps, engine DEF 3d977208) and after the change back (4a0bcf43): every pair stage from synthesis to the GDS ran, pair DEF 32cb9e31 and then 66957cb3 as in pair-08; in a copy with the floorplan's and finish's stamps removed, the old rules stopped at 6_1_fill without 5_route.odb and the rules of 63b05aa ran every stage (record: pair-rules-01)"
views-bounds-01-a,sign-off,,,5.3,,9.4,,,"--only lock,sdc,constrained,exceptions,slack on a rebuild with the shares of rst_n, ring_rst_n and scan_en read in synthesis and the layout flow (DEF 6d45df1c): the engine passes, the pair's output ray_in_ready misses setup by 19.9 ps at SS; not kept (record: views-bounds-01)"
views-bounds-01,sign-off,150630,,3.7,,8.5,,,"engine and pair --only lock,sdc,constrained,exceptions,slack with the shares of the unclocked inputs in func and shift and views without their arcs; engine DEF 4a0bcf43 as signoff-09; make views PASS (237.7, 72.8, 594.7 ps at SS against 300, 150, 650); pair +25.0 / +37.1 ps (record: views-bounds-01)"
margin-01-base,ECO,,,0.4,0,8.6,,,"the flow of 572030f rebuilt: the same layout as release 1.1; sign-off +3.7 ps on the classifier's hit decision (record: margin-01)"
margin-01-A,sign-off,,,12.3,,6.4,,,"8d0d625 (offers for the middle, output and residual unit): ECO +10.7 ps, sign-off --only slack +12.3 ps; starved retired hits in review (record: margin-01)"
margin-01-B,ECO,,,14.0,0,6.6,,,"59b8696: sign-off --only slack +18.1 ps, but the ECO's clock steps churned the tree: 428.7 ps of insertion and 98.5 ps of slew at TT (record: margin-01)"
cts-trial,clock tree,,,,,,,,"set_wire_rc -clock -layer M5 ahead of the tree on the RTL of 59b8696: the tree builder built the same tree (2818 buffers, 333.6 to 366.0 ps); stopped, not kept (record: margin-01)"
margin-01-B2,ECO,,,25.3,0,9.4,,,"B with the slew guard and the routed tree's slew aim: 327.9 to 376.6 ps, 48.7 ps skew, 51.4 ps slew at TT (record: margin-01)"
margin-01-C,ECO,,,10.6,0,9.0,,,"e725fb2: the tree builder took RVT buffers, 448.6 to 499.4 ps of insertion (record: margin-01)"
margin-01-D,sign-off,,,16.2,,8.7,,,"f5432d2 (SLVT clock buffers): ECO +10.9 ps, sign-off --only slack +16.2 ps; 325.5 to 364.1 ps (record: margin-01)"
margin-01-D15,sign-off,159245,,22.4,,8.7,,,"D with the ECO's aim at 15 ps: ECO +15.2 ps, sign-off --only slack +22.4 ps; the pair missed ray_out_data[78] by 1.8 ps flat (record: margin-01)"
margin-01-R,sign-off,,,19.9,,8.2,,,"D15 at a placement density of 0.69: ECO +15.6 ps, sign-off --only slack +19.9 ps; insertion 382.0 ps at SS, 2.0 ps over (record: margin-01)"
eco-rounds-trial,ECO,,,15.6,,8.4,,,"R with further ECO rounds while the latest clock pin was over 380 ps: 382.0 ps in every round; not kept (record: margin-01)"
signoff-10,sign-off,150099,24272.9,22.3,,8.8,,0,"whole run with --record on the layout of 23a61ca: SIGNOFF PASS, 28 checks; IR 2.18%/1.93%; port skew 12.8 ps; clock slew 48.3 ps at TT; 126.1 mW (record: signoff-10)"
pair-09-first,sign-off,,,,,,,,"whole run of the pair at 3dba30a: crossings failed on the resets' entry, which matched nothing; stopped (record: pair-09)"
pair-09,sign-off,,31.03,23.0,,35.9,,0,"whole run of the pair with --record at 9e1f46f: SIGNOFF OPEN on IR alone ('tool:' row, 2.65%/2.47%), 27 passed; make pair-ir 0.363%/0.377% (record: pair-09)"
release-04,sign-off,150099,24272.9,22.3,,8.8,,0,"make signoff on a fresh clone of 3cee14b (release 1.2) with an empty build folder: engine SIGNOFF PASS, pair SIGNOFF OPEN on IR alone (tool: row), make pair-ir 0.363%/0.377% PASS, views PASS; the layouts of signoff-10 and pair-09; 70 minutes (record: release-04)"
margin-01-A1,ECO,,,10.8,0,,,,"8d0d625 with the residual unit's weight byte a cycle ahead: ECO +10.8 ps; the wall of repaired paths moved from 0-3 ps to 11-17 ps, the classifier out of the 2000 worst (record: margin-01)"
views-ring-share,views,,,,,,,,"make views on build D15 with the constraints of the shares: FAIL, ring_rst_n 180.9 ps at SS over the engine's share of 150 ps (72.8 ps on signoff-09); decided the share of 400 ps in 8b91616 (record: margin-01, specification section Clocks, resets and scan)"
repairs-01-synth,synthesis,115993,32769,-329.0,-94286,,,,"5bbd1f6 (held marker, residual count, backprojection read, ring crossing): synthesis at 8 threads (record: signoff-11)"
repairs-01-place,placement,,36760,-230.9,-69033,-10.8,,,"flow of 1d5c51a on 5bbd1f6; ideal clocks before repair (record: signoff-11)"
repairs-01-cts,clock tree,,37588,9.4,0,8.8,,,"after the tree and its repair (record: signoff-11)"
repairs-01-grt,global route,,38275,-63.8,-468,5.4,0,,"worst on lane voxel registers (u_projector lanes 4 and 7), repaired by detailed routing and the ECO (record: signoff-11)"
repairs-01-route,detailed route,,38275,1.9,0,5.3,,0,"0 router violations (record: signoff-11)"
repairs-01-eco,ECO,,38554,15.4,0,8.5,,0,"ECO at its aim of 15 ps; latest clock pin 375.4 ps at SS, no larger buffer made it earlier; finished DEF md5 38cb62bd (record: signoff-11)"
repairs-01-slack,sign-off,,,16.5,,8.3,,,"signoff --only slack,clocks,crossings,electrical,constrained on repairs-01: all 5 pass; worst setup the entry transform's multiply stage (record: signoff-11)"
signoff-11,sign-off,148372,24240.4,16.5,,8.3,,0,"whole run of the engine with --record on the layout of 5bbd1f6 with the flow of release 1.2: SIGNOFF PASS, 28 checks; IR 2.11%/1.94%, clock slew 46.7 ps TT, port skew 16.7 ps, 126.7 mW, mutants 93.3/80.0%, lines/branches 99.7/99.2% (record: signoff-11)"
pair-10-first,abutment level,,,,,,,,"make pair on the engine of signoff-11 with release 1.2's chain delays: pair-chain-delays failed on both generated files and pair-flat-timing on the mean arrival (9.3 ps SS, 6.7 ps FF); block written again in 281df66 (record: pair-10)"
pair-10,sign-off,,30.84,22.1,,35.6,,0,"whole run of the pair with --record at 281df66: SIGNOFF OPEN on IR alone ('tool:' row, 2.67%/2.45%), 27 passed; make pair-ir 0.382%/0.401%; pair-ir-test's expected leaf buffer widened (record: pair-10)"
release-05,sign-off,148372,24240.4,16.5,,8.3,,0,"make signoff on a fresh clone of ec325f0 (release 1.3) with an empty build folder: engine SIGNOFF PASS, pair SIGNOFF OPEN on IR alone (tool: row), make pair-ir 0.382%/0.401% PASS, views PASS; the layouts of signoff-11 and pair-10; 103 minutes (record: release-05)"
ci-09,test command,,,,,,,,"bash .ci/run on a fresh clone of 89eee50 (release 1.3 with the release-05 records): 40 passed, 0 failed in 53 minutes; the layout of signoff-11 rebuilt exactly; equivalence-test found its fault in 602 s (record: ci-09)"
ir-retry-01,sign-off,,,,,,,,"signoff --only ir on the pair of pair-10 with signoff 1.6d (2026-12-26): 2.6669%/2.4526%, the same figures; each engine still drawn as one instance power; the tool: row stays (record: ir-retry-01)"
reset-order-01,simulation,,,,,,,,"scratch case of the run powerup on the RTL of 9017920: a core reset released 4 ns before the first ring reset performs the crossing's power-up write (CONFIG reads 1); ring reset asserted 0.05 to 1.5 ns before the release reads 0; not kept (record: reset-order-01)"
