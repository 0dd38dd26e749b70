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
   * - ``timeouts``
     - a TIMEOUT in DRAIN with three hits and the marker held behind a low ``ray_out_ready``: the hits and then the marker leave, also in the tail, whose one-ray groups keep DRAIN open; the next subset sent behind the held marker (earlier than the host rule of the integration notes allows, to test the engine's own order), and the next subset's own marker and residual words taken in while the held marker is still inside, each against the model (its input may open only a group's backprojection and the update after its own marker left); residual words of an abandoned subset that arrive late, and the subset sent again, which must wait in RESIDUAL for its own words
   * - ``overlaps``
     - a residual word at an index that no ray reads, captured 2 to 42 and 50 to 140 cycles into backprojection, with the updated image against the model and the word read back by a later subset; a ring reset 2 to 280 ring cycles after an addressed VIEW_COMMIT of COUNT 2,048, then an ORIGIN write, which must be answered with its own value or not at all

Figures of the sign-off command's bench check on commit 80238a0 (runs/signoff-11): ``bench_subset_cycles`` 55,749 against the goal of 56,000, ``bench_angle_cycles`` 50,387. All twelve runs together take 136 s in that check, most of it the Verilator build. The sign-off's design check allows at most 12 runs, so ``timeouts`` and ``overlaps`` each hold two cases.

``make powerup-check`` runs the bench's run ``powerup`` inside ``tests/powerup/powerup_tb.sv``, which deposits a request level and a held register write in the ring crossing at power-up and before each later pair of resets (released together, the ring reset first and the core reset first). The resets overlap in every case, as the interface page requires at power-up (section "Resets"); a core reset that ends before the first ring reset is outside that rule and is not run. CONFIG, TIMEOUT, SUBSET and ERROR must then read their reset values. The bench does not reach inside the design itself, because the sign-off's design check fails a bench that does. Without the wrapper, the run checks a clean power-up. On the RTL of release 1.2 the check failed in every order of release but the ring reset first (CONFIG read 1), and ``timeouts`` and ``overlaps`` failed in every case, in the simulator of ``tools/`` and in Verilator.

Mutants
-------

The sign-off mutant check caught 28 of 30 mutants over all modules (bar 26) and 16 of 20 in control logic (bar 14), on commit 3caf052 with the bench of b490b24, and again on the mended RTL with the twelve runs (runs/signoff-11), with the same six survivors. Each survivor was worked through against the bench. One (the flush at the end of backprojection) was caught by a new check in ``span``. Six survive, and we found no test at the pins that reaches them:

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

The bench ``tb/vega_pair_tb.sv`` drives the pins of ``vega_pair`` and was written from the same documents, without the RTL. It reuses the engine bench's host for the pins and the ring, and steps two copies of the reference model for every word: ``u_north`` at hop 0 and ``u_south`` at hop 1, the tail. A descriptor goes through ``u_north``'s model first, and ``u_south``'s model forms the residual from the p that comes out. Both models capture every residual word, as both engines do. The view table, SUBSET and the tile loads are set up as the integration notes describe. ``chain`` and ``chainstress`` write the view table by broadcast, and the later runs write it to each engine by addressed packets, which are answered when the derivation ends and so take a third of the time.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``chain``
     - tiles side by side in x; a first subset of 2,048 rays that is the budget workload for ``u_south`` (all hits there, half-voxel offsets, axes alternating), of which 1,056 also hit ``u_north``; a second subset of sloped views whose rays hit neither engine, one or both, ending in five rays of one view that hit both engines, so that the marker reaches ``u_north`` while their group is still open (review S4); every residual word at ``res_out``, the marker behind the residuals of its subset, both tiles unloaded after each update, and RAYS, HITS, MARKER, RESIDUALS, SUBSET and ERROR of both engines; prints both figures
   * - ``chainstress``
     - tiles one above the other, ``ray_out_ready`` high 35% of cycles and residual words at ``res_in``, which the tail must ignore, some after the marker at the subset's own indices; ring packets that leave the chain (hop counts 2 and 4, a broadcast read, an answer); load and unload words for a busy ``u_north`` and a busy ``u_south``, past the tail (hop count 2 and 7) and with hop counts 30 and 31; a bin outside its view; ERROR of each engine read and cleared, then a clean subset
   * - ``resetalone``
     - the core reset of one engine alone, on the split pair described below: ``u_north`` while rays cross the seam, ``u_south`` (the tail) while rays cross it, ``u_north`` while residual words cross it with its marker already gone, and ``u_south`` likewise, for 4 to 11 cycles; every seam and pin transfer against the edge table of the interface page, section "Resets"; the recovery steps of that section as written; the other engine's registers untouched and the reset one's at reset values; the interrupted subset sent again and checked as in ``chain``, with both images unloaded
   * - ``chainangles``
     - tiles side by side at x = -64 and 0; 24 views at slopes from -1 to 1 on both axes with pitch of either sign, on entries 20 to 43, whose 2,016 rays cover residual indices 0 to 2,015 and come with up to six views mixed; residuals up to about 2^19, so the update moves most voxels, with denominators over the whole 16-bit range; both tiles and their denominators unloaded after the load and after the update, and odd denominator words sent without their even partner in each engine
   * - ``chainedges``
     - tiles one above the other; in each engine eight views whose bins, 1/1024 voxel apart, straddle the upper or lower limit of the hit test at slopes from -1 to 1 (HITS of each engine against the model); views with pitch 1017 to 1024 (and negative) whose rays come in rising, falling and shuffled order; then positive residuals that saturate the scaled residual and the gradient, at E = 15
   * - ``groups``
     - in each engine, one view of 4, 7, 8 and 9 rays: 9 rays must take at least 128 cycles more than 8 (a second group), and 4 or 7 rays, flushed by the marker, at most 2 more; each engine as the tail with TIMEOUT from 6 cycles below the marker's time in DRAIN up to it
   * - ``northtail``
     - ``u_north`` made the tail after the tile loads: its residual words at ``res_out`` against the model, one descriptor every second cycle; ``u_south`` backprojects the same residual words given at ``res_in``; unloads of ``u_south`` pass the tail, and a load word for it sets LOAD_PAST in ``u_north``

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

The pair has one ``rst_n`` for both engines, and a bench that reaches inside the design fails sign-off's design check, so ``resetalone`` cannot reset one engine of ``vega_pair`` alone. Forcing ``dut.u_south.rst_n`` was also tried outside the project: the simulator of ``tools/`` forced the shared net and reset both engines, while Verilator reset ``u_south`` alone. The run therefore uses a split pair: two ``vega_sqs`` instances in the bench, wired to each other and to the bench's pins as the integration notes wire the pair, each with ``rst_n`` ANDed with a reset of its own. The bench stops the clocks of the pair that a run does not use, and picks the outputs of the other. The split pair shows the seam, so every word that crosses it is checked:

- While an engine's ports are closed (from the third edge after its pin falls to the third edge after it rises), its ready and valid pins are low.
- A word that ``u_north`` offers stays offered and unchanged until ``u_south`` takes it, unless ``u_north``'s ports have closed.
- A descriptor crosses at most once, and only as ``u_north``'s model sends it on, or unchanged after ``u_north`` was reset.
- Every residual word at ``res_out`` is the one that crossed the seam three cycles earlier, and none is lost while ``u_north`` runs.

During the interrupted subset every word at ``ray_out`` must be one that the engines could send, and the host stops sending the subset but holds the word it offers. Each reset is followed by the recovery steps: the marker with N = 0, STATUS of hop 0 and then hop 1 until both read IDLE (in that order, so that the marker cannot lie between the two readings), CONFIG, ORIGIN, EXPONENT, TIMEOUT and the eight view entries of the reset engine by addressed writes, SUBSET by broadcast, both tiles and their denominators from the host's copy, ERROR cleared in both, and the subset sent again. TIMEOUT is 8,000 cycles in both engines, so the recovery after a reset of ``u_south`` behind the marker waits 8,000 cycles for ``u_north`` to give up. In the four cases the last transfer at the reset engine's ports was at edge 1 or 2 after the fall and the first after the release, where one came within eight cycles, at edge 4 to 7, and ERROR read 0001 in ``u_north`` only after the reset of ``u_south`` behind the marker.

``groups`` checks TIMEOUT near the marker's departure. The interface page, section "Phases", keeps a subset whose marker leaves by edge TIMEOUT + 2 after the edge that accepts it, so a marker with nothing ahead of it, which leaves at edge 5, is abandoned with TIMEOUT 1 and 2. With eight hits in the tail and the marker sent after them, ``u_south``'s marker leaves 77 edges after its acceptance, and the engine abandons the subset with TIMEOUT 74 or less and keeps it with 75 or more. ``u_north`` as the tail, its marker leaving after 72 edges, keeps it from 70 on. Both agree with the page. The run requires that both engines agree, that TIMEOUT 6 cycles below the marker's time in DRAIN expires and that TIMEOUT equal to it does not. It does not test TIMEOUT 1 and 2, and no run checks the residual word's edge of that rule (TIMEOUT - 1) to the cycle.

The sign-off mutant check of the pair, with all seven runs, catches 29 of 30 mutants over all modules (96.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), against 22 of 30 and 17 of 20 with ``chain`` and ``chainstress`` alone. Three survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What was tried
   * - clock of bank read register 4 of ``u_north`` inverted (the gradient read path of the voxel window)
     - y-dominant and x-dominant views over ``u_north`` at every slope, in forward projection and backprojection, with an update that moves most voxels. The register then loads half a cycle early, and it differs only when the same bank is read in two consecutive cycles, which the gradient reads of backprojection (every second cycle) never do.
   * - ``odd_sample`` inverted in lane 6 of ``u_south`` (the residual read)
     - full groups in every run, residual indices on both halves of every bank word, residuals up to about 2^19 of either sign, and residuals that saturate the scaled residual at E = 15. No change showed at the pins.
   * - drain counter of lane 3 of ``u_north`` after a flush, reset to 2
     - groups of 4 and 7 rays flushed by the marker, with the cycle bound of ``groups``, and flushes at the end of every backprojection. Lanes 0 to 2 of the same group drain in the same cycles, so the engine waits for them as long as before.

All seven runs pass the sign-off command's bench check with the pair's configuration, in 27 s of simulation and 100 s in all with the build. They also pass in the simulator of ``tools/``. The pair bench does not exercise scan, and in the runs on ``vega_pair`` it checks the hits that ``u_north`` sends to ``u_south`` only through the residual words and the counters of ``u_south``.

Unit benches
------------

``tb/unit/`` holds the unit benches of the engineers who wrote each unit: the projector against the specification's formulas, the ray ports and classifier (three-cycle rule, ready rules, markers, loads), the residual unit and port, the update unit against the exact rounding, the geometry sequencer, the control registers and the register ring with resets in each cycle of a transfer. They run in Icarus Verilog and Verilator and are not part of CI.

All nine pass in Icarus Verilog on the RTL of commit 5bbd1f6, which mends the held marker, the residual count, the backprojection read and the ring crossing, with their instances following the new ports. The control bench now lets the marker of an abandoned subset leave before the next one, and the ring node's bench lets ``ring_out_valid`` stay high in the two edges before the synchronized reset takes effect, as the interface page allows. It failed on that check on release 1.2 too (143 errors).

For release 1.2 the benches of the ray ports, the residual unit and the update unit were run in Icarus Verilog on the RTL of each change to those units (commits 8d0d625 to 6af61a1), and all three pass on the release's RTL. The first version of the classifier's new take failed two of them (review rows F3 and F4). The review of that change also ran a comparison of the ray ports of release 1.1 and of the change side by side at their ports, on random streams of up to 60,000 cycles in and out of the tail, with and without back-pressure: the words in order, the retired hits and the residual words were the same, and no word left late while ``ray_out_ready`` was high from three cycles before its acceptance to three after. That comparison was run on the release's RTL too, with the same result on ten streams, and it is not part of the repository.

Scan shift and reset checks of the netlist
------------------------------------------

Both checks read the netlist of a routed stage, written from its layout database without tap, fill and decap cells (``make netlist STAGE=eco``, or ``finish``). The simulator runs it in four states at zero delay, with the kit's cell models, the project's SRAM models and its clock gate model. Timing of the shift and reset paths is left to the timer. The kit's models cover RVT only, so the simulation copy of the netlist names the RVT twin of each LVT and SLVT cell, which has the same function.

``make scan-shift`` first traces each of the 16 chains through the netlist, from ``scan_in[i]`` through buffers, inverters and scan flops to ``scan_out[i]``, and counts its flops and inverting stages. It fails if a chain forks, loops, has no flops or ends at another chain's output, and if any scan flop is on no chain. The bench then holds ``scan_en``, ``test_mode`` and both reset pins at 1 and runs ``clk`` and ``ring_clk`` at 4 ns. Each chain is fed 0 1 0 0 1 1 0 0 0 1 1 1 and then an LFSR sequence, for twice its length plus 64 cycles, so every flop carries both values and the chain's length plus 64 bits come out. Once the chain is full, every bit at ``scan_out[i]`` must equal the bit sent one chain length earlier, inverted when the chain has an odd number of inverting stages. An unknown bit fails like a wrong one.

``make reset-check`` starts with every flop, every SRAM output and both reset pins unknown. Both resets fall together and each rises after exactly 4 cycles of its own clock (2,836 ps for ``rst_n``, 16 ns for ``ring_rst_n``), the minimum of the interface page, section "Resets". ``scan_en``, ``test_mode`` and the three valid inputs are held at 0 and ``ray_out_ready`` at 1. Every data input and ``scan_in`` is unknown. We count ``ray_in_ready``, ``ray_out_valid``, ``res_out_valid`` and ``ring_out_valid`` as the control outputs, because a neighbour acts on them alone. The kind, index and data outputs matter only while their valid is high, and ``scan_out`` carries nothing in functional mode. The outputs are sampled at every falling edge of their clock for 56.1 ns:

- the three valids must be 0 throughout, since nothing is offered,
- ``ray_in_ready`` must be 0 until two cycles after ``rst_n`` rises, and known afterwards.

The same bench runs on the RTL first, also from an unknown start.

Results on commit cd07e4a, with the ECO stage built from that commit (``make eco THREADS=3``, 6 min 56 s) and 142,742 cells in its netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Wall time (3 threads)
   * - ``make scan-shift STAGE=eco``
     - pass: 34,078 scan flops on 16 chains (2,264 to 2,266 on each ``clk`` chain, 110 on ``ring_clk``), 35,102 bits checked. Chains of odd length invert, because each chain holds an even number of the 166 inverters that repair put on the chains.
     - 5 s, of which 3.6 s in the simulator, 0.9 GB
   * - ``make reset-check STAGE=eco``
     - pass on the RTL and on the netlist, ``ray_in_ready`` is 1 at the end of the run
     - 2 s, 0.9 GB

An earlier ECO database of the shared flow folder (142,732 cells), whose commit is not recorded, and the finish stage built from it gave the same results.

Each check is seen to fail on a copy of the real netlist with one fault, written by ``tests/cases/break_netlist.py``. The test targets pass only when the check fails with the message given.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Message expected
   * - ``make scan-shift-test``
     - two neighbouring flops on a chain trade scan inputs, so the first feeds itself
     - ``FAIL 1 of 34078 scan flops are on no chain``
   * - ``make scan-shift-test``
     - the first scan flop of the netlist has its scan enable tied low
     - ``FAIL chain 13: scan_out is x after 2264 shifts``, 2,272 bits in all
   * - ``make reset-check-test``
     - the register behind ``ray_in_ready`` takes an open net in place of its next state and reset
     - ``FAIL ray_in_ready is x at 4254 ps``

Equivalence with the RTL
------------------------

``make equivalence STAGE=eco`` (or ``finish``) proves the stage's netlist, as ``make netlist`` writes it, equal to the RTL. The reference is the RTL as read, flat and word-level, with nothing optimized. The whole netlist is compared in one run. The 14 SRAMs and the clock gate cells are compared at their pins. Registers need not be paired by name, and the checker finds their counterparts with the inner stages of synthesis as hints, which it does not trust. Without the hints it gave no answer within its budget of 10 minutes. Two runs are made, and both must prove. The first claims one way that every state in which the netlist can power up behaves as some power-up state of the RTL, so no reset sequence is assumed. The second starts both designs from ``rst_n`` and ``ring_rst_n`` held low for 4 ticks, counted as three rounds of both clocks and a tick of ``clk``; until the netlist of signoff-07 the checker counted no tick there, and the reset was applied without a clock edge. Where the RTL holds an unknown value, the netlist must agree whatever that value is.

Both ``scan_en`` and ``test_mode`` are held at 0. ``scan_out`` is taken off the reference and off a copy of the netlist, because the RTL ties it low while the netlist drives it from the chains. All other ports are compared.

Results on the layout of runs/signoff-07 (built with the flow of commit a4a0e93, 152,010 cells placed), at 4 threads on a machine that ran a sign-off run beside them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - ``make equivalence STAGE=finish``
     - equivalent from any power-up and from the reset
     - 33 s and 35 s in the checker (the reset job as before, without counted ticks); 28 s for the reset job with its ticks counted in rounds of both clocks
   * - ``make equivalence-test STAGE=finish``, from the reset
     - no answer (exit 2) within the budget, at 4 threads: a listed miss (``equivalence_test:update_unit`` in signoff/pending); at 8 threads in CI (runs/ci-07), not equivalent, first difference at ``u_banks.u_image1.u_macro.ce_in``
     - 900 s at 4 threads; 458 s at 8 threads
   * - ``make equivalence-test-port STAGE=finish``, from the reset
     - not equivalent, first difference at ``ray_in_ready``
     - 249 s at 4 threads; 221 s at 8 threads

On the layout of runs/signoff-09 (flow of 81bb54b) both jobs of ``make equivalence STAGE=finish`` proved in 35.5 s and 35.1 s at 2 threads beside a sign-off run. On the layout of signoff-08 they proved in 32.9 s and 30.6 s at 8 threads, and in 28 s and 29 s in CI (runs/ci-08), where ``equivalence-test`` found its difference in 427 s and ``equivalence-test-port`` in 224 s.

Sign-off's own comparison of the netlist with the RTL (its check ``rtl``, runs/signoff-09) passes but says what it did not prove: it rests 725 of its 103,823 compare points (the entry transform's ``stage3_bin_high`` and others) on random runs of 20,000 cycles, which found no difference; on signoff-08 it was 754 and on signoff-07 749, where it proved 33,330 of the 34,084 registers' next states and every output, clock, reset and macro input. ``make equivalence`` proves the whole netlist in both jobs.

``make equivalence-test`` changes one gate in a copy of the real netlist with ``tests/cases/swap_gate.py``. It takes the first AND2, by instance name, that is fed by registers of the update unit alone and steers an SRAM pin in the same cycle, and makes it the OR2 of the same size. The target runs the job from the reset and passes when the checker reports a difference. A proof fails it. No answer fails it too, unless signoff/pending lists the row ``equivalence_test:update_unit``, which it now does: on the netlist of signoff-06 the checker found this fault at ``u_banks.u_image1.u_macro.ce_in`` in 520 s, and on the netlist of signoff-07, where the rule picks the same gate (``_158705_``), it found it in 458 s at 8 threads in CI (runs/ci-07), but gave no answer within 900 s at 4 threads beside a sign-off run, with the reset ticks counted or not. Three other AND2 faults on that netlist (the update unit's second, the geometry unit's first, one of the ray ports in front of a port register) gave no answer at 4 threads either. So whether the check finds a deep fault from the reset within its budget depends on the threads and the load of the machine; this is a weakness of the checks, not of the design.

``make equivalence-test-port`` stands beside it and has no pending row: it turns the buffer that drives ``ray_in_ready`` into the inverter of the same size (``tests/cases/invert_port.py``), and passes only when the checker reports the difference. The equivalence check is seen to fail on that bad netlist. From any power-up the checker found no trace to a port for the update unit's fault on the netlist of signoff-06 (on the netlist of commit 8981d87 it found one at ``u_banks.u_denom0.u_macro.ce_in`` in 3 min 14 s), which is why the reset job was added. The check also caught a real change. The ECO netlist of 3c2b676 against the RTL of 17bd028, which gates the ready and valid pins with the raw reset pins, was found not equivalent at ``ray_in_ready`` in 191 s. The checker's lines of these runs are kept in ``tools/equivalence_runs.txt``.

Left unchecked:

- scan shift and test mode. The scan inputs of the flops, the chains and the scan override of the clock gates are held off, and ``make scan-shift`` covers the shift.
- glitches on clocks and resets, and the crossings between ``clk`` and ``ring_clk``. With two clocks the checker judges neither. Sign-off's crossing check covers the crossings.
- the inside of the SRAM and clock gate cells, which are compared at their pins.

Coverage, gate simulation and what is not run
---------------------------------------------

In the whole sign-off run of the final engine (runs/signoff-03, layout of commit f8ade43) the bench reaches 99.5% of the RTL's lines and 99.0% of its branches, and CI holds it to 90%. All ten runs pass on the synthesized netlist and on the final netlist, each from three random start states and from all ones. The mutant check catches 93.3% of its mutants over all modules and 80.0% in control logic, with the six survivors listed above.

On the same layout the scan shift check flushes 34,084 scan flops on 16 chains, the four-state reset check passes on the RTL and the netlist, and the netlist is proved equal to the RTL in 42 s. CI runs all three, each with its failing case, on the finish stage that it builds.

Not run: the pair bench under gate simulation and coverage, a lone reset of an engine inside ``vega_pair`` itself (``resetalone`` runs on the split pair), and scan at the abutment level.
