Verification
============

The testbench ``tb/vega_sqs_tb.sv`` was written from the specification and the interface page, independently of the RTL. It drives the pins only, configures the engine over the register ring, and checks every word that leaves the engine against the reference model ``model/vega_model_pkg.sv``, a bit-exact model of the whole engine in a SystemVerilog package. The sign-off command runs it in Verilator, one run for each ``+test=`` entry of ``design.json``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - one engine configured as tail, 2,048 rays on axis-aligned views offset half a voxel (65 hits a view), alternating axes; every residual word and the unloaded tile after the update against the model; prints ``FIGURE subset_cycles``
   * - ``angles``
     - falling intercepts and a spread of slopes in both axes, then a subset with the rays of eight views mixed; prints ``FIGURE angle_cycles``
   * - ``span``
     - groups of span exactly 11 voxels at alignments 0 to 3 in both axes (review R1); a subset whose last group is partial against a full one, so a late flush shows in CYCLES
   * - ``passthrough``
     - every miss leaves within three cycles and every residual word exactly three cycles after it arrived, while hits back up the lanes (R2)
   * - ``backtoback``
     - load words, the marker and the next subset back to back; nothing accepted after the marker until the update ends (R3, S3)
   * - ``edges``
     - rays at coordinates -1, -0.5, 0, 63 and 63.5 in both axes (R5)
   * - ``resets``
     - each reset alone in mid-traffic, both together, at the minimum length, from a random start, in each cycle of a ring-to-core transfer, with an access in the first cycle after each release (R6)
   * - ``bpreset``
     - a core reset in backprojection, a reload and the next subset against the model (R7)
   * - ``stress``
     - ``ray_out_ready`` backpressure, saturation of p, of the residual and of the gradient (one sign), a zero denominator, E = 15, ties
   * - ``registers``
     - every register's reset value and access, broadcast writes, hop counts, wrong-length packets, the timeout, LOAD_PAST, LOAD_BUSY and BIN_RANGE

Figures of run ci-01 (commit 9f082f9), from the sign-off command's bench check: ``bench_subset_cycles`` 55,747 against the goal of 56,000, ``bench_angle_cycles`` 50,385. All ten runs together take about 40 s in that check, most of it the Verilator build.

Mutants
-------

The sign-off mutant check caught 28 of 30 mutants over all modules (bar 26) and 16 of 20 in control logic (bar 14), on commit 3caf052 with the bench of b490b24. Each survivor was worked through against the bench. One (the flush at the end of backprojection) was caught by a new check in ``span``. Six survive, and we found no test at the pins that reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - ``u_banks.read_pending[1]`` stuck at 1
     - image bank 1's read register reloads every cycle, but every reader uses it only in the cycle after a bank read, when it holds the same word
   * - bit 9 of ``coord_wide - last_wide`` inverted in the group former's join test
     - only the sign of the difference less 1024 is used, and bit 9 cannot change it; the mutant is equivalent
   * - ``land_axis`` stuck at 1 for one patch row of the voxel window
     - an x-dominant read would overwrite a y-dominant patch row, but every patch row is used before such a read lands (backprojection also drains at an axis change)
   * - ``back_complete`` inverted for ``update_start``
     - the update starts one cycle later, which moves the cycle figure by one; the specification fixes no exact cycle count
   * - ``match_slot == slot`` stuck at 1 for member 5 of slot 3
     - it writes member 5 only while that member is unused, and a later join or the member mask covers it
   * - ``window_idle`` stuck at 1
     - the lanes stay busy for seven cycles after their last step, longer than the window's last read, so ``lanes_idle`` already covers it

Abutment level
--------------

The bench ``tb/vega_pair_tb.sv`` drives the pins of ``vega_pair`` and was written from the same documents, without the RTL. It reuses the engine bench's host for the pins and the ring, and steps two copies of the reference model for every word: ``u_north`` at hop 0 and ``u_south`` at hop 1, the tail. A descriptor goes through ``u_north``'s model first, and ``u_south``'s model forms the residual from the p that comes out. Both models capture every residual word, as both engines do. The view table, SUBSET and the tile loads are set up as the integration notes describe, with the view table and SUBSET written by broadcast.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``chain``
     - tiles side by side in x; a first subset of 2,048 rays that is the budget workload for ``u_south`` (all hits there, half-voxel offsets, axes alternating), of which 1,056 also hit ``u_north``; a second subset of sloped views whose rays hit neither engine, one or both, ending in five rays of one view that hit both engines, so that the marker reaches ``u_north`` while their group is still open (review S4); every residual word at ``res_out``, the marker behind the residuals of its subset, both tiles unloaded after each update, and RAYS, HITS, MARKER, RESIDUALS, SUBSET and ERROR of both engines; prints both figures
   * - ``chainstress``
     - tiles one above the other, ``ray_out_ready`` high 35% of cycles and residual words at ``res_in``, which the tail must ignore, some after the marker at the subset's own indices; ring packets that leave the chain (hop counts 2 and 4, a broadcast read, an answer); load and unload words for a busy ``u_north`` and a busy ``u_south``, past the tail (hop count 2 and 7) and with hop counts 30 and 31; a bin outside its view; ERROR of each engine read and cleared, then a clean subset

The tail sends the marker on after its last residual word, and that word needs three more cycles through ``u_north``, so a residual word of the marker's subset may reach ``res_out`` up to two cycles after the marker reaches ``ray_out``. The bench fails any later word. In both runs the last residual word arrived no later than the marker.

``u_north``'s subset is measured at the pins, from its first accepted descriptor to the cycle in which its input opens again, and its CYCLES register must agree within 4 cycles. The first descriptor that ``u_south`` accepts cannot be seen from the pins, so its figure is its CYCLES register, read over the ring at hop 1. The bench holds that value between two bounds from the pins. It must be no more than the time from ``u_north``'s first descriptor plus 3 cycles to the read, and no less than the span of the subset's residual words at ``res_out`` plus the 1,024 cycles of the update.

Figures of the ``chain`` run on commit 2505171:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Cycles
   * - ``subset_cycles``
     - ``u_south``, tail, 2,048 hits
     - 55,819
   * - ``head_subset_cycles``
     - ``u_north``, 1,056 hits
     - 40,050

``u_south`` takes 72 cycles more than the single engine on the same workload (55,747), although it receives ``u_north``'s hits a group at a time (review B2). That leaves 181 cycles below the 56,000 of the budget. ``u_north`` waits for the tail, whose last residual word reaches ``res_out`` 18,468 cycles after ``u_north``'s first descriptor, and then backprojects its own 1,056 rays. That wait is in its figure and not in the budget (review B1).

Both runs pass the sign-off command's bench check with the pair's configuration, in 5.6 s of simulation and 28 s in all with the build. They also pass in the simulator of ``tools/``. The pair bench has no reset run, does not exercise scan, and cannot see the seam, so hits that ``u_north`` sends to ``u_south`` are checked only through the residual words and the counters of ``u_south``.

Unit benches
------------

``tb/unit/`` holds the unit benches of the engineers who wrote each unit: the projector against the specification's formulas, the ray ports and classifier (three-cycle rule, ready rules, markers, loads), the residual unit and port, the update unit against the exact rounding, the geometry sequencer, the control registers and the register ring with resets in each cycle of a transfer. They run in Icarus Verilog and Verilator and are not part of CI.

Coverage and what is not run yet
--------------------------------

The bench reaches 99.5% of the RTL's lines and 98.9% of its branches in run ci-01, where CI holds it to 90%. Gate-level simulation, the scan shift simulation, the four-state reset check and equivalence of the netlists have not been run. They belong to the first full pass.
