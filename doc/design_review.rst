Design review
=============

The plan was reviewed by reading, before the RTL was written, by working concrete cases through it. A second reading of the plan added five cases (S1 to S5). The specification that followed was reviewed again by a reader who had only the requirements and the specification, which gave rows B1 to B11. The upright floorplan that replaced the flat rows (row A2) was reviewed the same way, which gave rows C1 to C4. The first full sign-off run gave row D1, and the abutment level gave row E1. The reset section that E1 changed was read by two readers who had only the requirements and the specification, which gave rows E2 to E12, the pair bench gave row E13, and the abutment level's flat timing gave row E14. The classifier's take, changed after release 1.1 so that the hit test no longer drives the middle register's load enable, was read and simulated against the RTL before it by a reader who had no part in the change, which gave rows F1 to F4. Every row below held against the plan as first written. The specification carries each fix, and the last column names the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A group with intercepts 3.25 and 15.25 needs rows 3 to 16, which no 4-aligned 16-row window holds; a y-dominant group at slope 0.9 needs 17 columns of a 16-column patch.
     - high
     - Group span limited to 11 voxels, which holds for every alignment and for the patch drift at slopes up to 1.
     - ``span``: span 11 at alignments 0 to 3 in both axes, against the model
   * - R2
     - A miss behind a hit that cannot enter the group former leaves 56 cycles late.
     - high
     - Hit FIFO of 16 after the classifier; ``ray_in_ready`` requires four free entries, so no accepted word waits behind a hit.
     - ``passthrough``: every miss and residual word within three cycles while hits back up the lanes
   * - R3
     - An engine that read words by its own phase took a descriptor for a load word when the phase change arrived late.
     - high
     - Every word carries ``kind``; phases change only on the in-band marker.
     - ``backtoback``: load words, marker and the next subset back to back
   * - R4
     - Views whose intercepts fall with rising bin formed one-ray groups, and downstream reordering split groups further.
     - medium
     - Monotone runs in either direction, four open groups keyed by view, issue on full, blocked or 16 idle cycles; the budget is claimed for stated pitches.
     - ``angles``: falling intercepts and a spread of angles, with its cycle figure
   * - R5
     - A ray at y = -0.5 was a miss in both tiles, and half of row 0 was lost.
     - low
     - A ray is a hit when its coordinate lies in (-1, 64) at some step.
     - ``edges``: coordinates -1, -0.5, 0, 63 and 63.5 in both axes
   * - R6
     - A register ready accepted a word during reset; a ring reset mid-packet joined two packets; a crossing register reset under the other side's sample.
     - high
     - Synchronized resets gate every ready and valid; packets end on a gap, wrong lengths are dropped, bytes after a ring reset are ignored until a gap; held crossing data has no reset.
     - ``resets``: each reset alone, both together, at the minimum length, in each cycle of a ring-to-core transfer, from a random start
   * - R7
     - After a reset the gradient banks held old or unknown values, and the first update wrote a wrong tile.
     - high
     - Each image load word writes zero to the gradient word of its address.
     - ``bpreset``: reset in backprojection, reload, next subset against the model
   * - R8
     - Rotated widths of all 14 banks left 2 um in a row of 437 um.
     - medium
     - Only image and gradient banks in the two rows; residual banks upright at the west end, denominator banks at the east end.
     - first placement on the designed floorplan (runs/)
   * - R9
     - Hold buffers at 1,420 SRAM inputs and scan repair take the placed count to about 90,000.
     - medium
     - Estimates corrected; ``LANES`` stays at 8 for the cycle target.
     - first synthesis and placement counts (runs/)
   * - R10
     - A repeated LVT trunk to the east end gives about 400 ps of insertion and unpadded west taps 180 ps of skew.
     - high
     - SLVT trunk on M6 and M7 at double width, gates at the taps, west taps padded, target 340 ps.
     - runs/cts-02 and signoff-03: 327.9 to 392.3 ps and 64.4 ps of skew at SS with the flow's tree of SLVT buffers; the trunk on M6 and M7 is not built, and insertion and skew are over at SS (pending)
   * - R11
     - One feed point a bump gave 2.7% drop at about 1.6 W/mm2.
     - high
     - Feeds as 16 um pad footprints on the M9 straps every 50 um; straps sized to the current.
     - runs/signoff-03: 6.64% on VSS at single points in the SRAMs against 2.5%, cells under 2.2% (pending); grid trials in runs/signoff-02
   * - S1
     - A descriptor carries no sinogram index, and {slot, bin} aliases for 4 views of 512 bins; the tail and the ray generator could map differently, and the count still reaches N.
     - high
     - Each table entry stores FIRST, COUNT and BASE; the tail and the generator both use BASE + bin - FIRST; only bins of the entry's window are generated; a bin outside the view sets BIN_RANGE and gives no residual.
     - ``workload`` and ``angles`` (all residual indices against the model), ``registers`` (BIN_RANGE)
   * - S2
     - With a half-voxel offset an axis-aligned view has 65 hits, 2,048 rays form 284 groups, and the total is about 56,930 cycles.
     - high
     - The update unit runs four voxels a cycle with four dividers (1,024 cycles), and backprojection changes axis at most once; the workload uses the half-voxel offset.
     - ``workload``: its subset_cycles figure
   * - S3
     - Load and unload words after the marker reached the banks during backprojection and returned or replaced voxels before the update.
     - high
     - After a marker the engine holds back every later word, whatever its kind, until the update ends; the marker itself is forwarded.
     - ``backtoback``
   * - S4
     - The marker left an engine while hits still waited in an open group, so the next engine closed its input ahead of them and the chain stopped.
     - high
     - The marker leaves only when the input path, hit FIFO, entry transform, open groups, lanes and retire FIFO are empty; it flushes the open groups.
     - ``backtoback``; ``chain`` of the abutment level's bench ends its second subset with rays that hit both engines, so the marker reaches ``u_north`` while their group is open
   * - S5
     - A ring answer could collide with a packet passing through the node, since the ring has no flow control.
     - medium
     - One addressed packet outstanding; every addressed packet, writes included, is answered; fixed idle gaps after broadcasts; a packet that finds the node busy is dropped.
     - ``registers``
   * - A1
     - The plan forwarded gradient words in the write pipeline. Working the groups through shows that a step reads only words that its own group has not written and that earlier groups of the same axis have already written back, so a hazard arises only at a change of axis.
     - low
     - At a change of axis in backprojection the lanes wait for the write pipeline to empty; the generator orders x-dominant views before y-dominant ones, so this happens at most once a subset.
     - ``workload`` and ``angles`` (updated tile against the model)
   * - B1
     - The budget of about 55,980 cycles left 24 cycles, and it leaves out the head engine's wait for its last ray to reach the tail and its residual to return, which alone is over 40 cycles.
     - high
     - The claim is stated for one engine configured as tail, and the axis-change row corrected to 64 cycles (margin 80). The chain wait is stated and not claimed. An eight-voxel update would recover 512 cycles; it is not built.
     - ``workload`` for one engine (55,747 cycles); ``chain`` of the abutment level's bench gives 55,819 for the tail and 40,050 for the head engine (commit 2505171); the head engine's full wait is measured at two engines only
   * - B2
     - Downstream engines receive hits a group at a time, about 64 cycles apart, so the 16-cycle rule issued partial groups: 10 groups where 9 were needed, about 2,000 cycles a subset.
     - high
     - A group that has waited 16 cycles is issued only when the lanes can take it at once, so a group waiting behind busy lanes keeps collecting rays.
     - ``chain`` of the abutment level's bench: the downstream engine takes 55,819 cycles against 55,747 alone (commit 2505171), at two engines
   * - B3
     - With a bin pitch of a quarter voxel every ray is less than a voxel from the last and opens a new group, so all 2,048 groups hold one ray.
     - high
     - The budget claim for pitches of 1/k voxel is withdrawn; such pitches give correct results at one ray a group.
     - specification, section "Cycle budget"
   * - B4
     - A refused unload passed on with hop count 0, and the next engine answered it with its own tile.
     - medium
     - A refused unload passes with hop count 30, which every engine passes unchanged; only the addressed engine sets LOAD_BUSY.
     - ``registers``
   * - B5
     - Residuals reach engine 0 before its marker, and after a timeout the count stayed stale, so the next subset started backprojection early.
     - medium
     - The count runs in every phase from entry into IDLE and is cleared on every entry to IDLE.
     - ``registers`` (timeout, then a full subset)
   * - B6
     - The asynchronous port gating in reset changes ready and valid within a cycle, which a running neighbour samples asynchronously.
     - medium
     - Kept as the plan requires; the interface states that a word in the cycle of assertion may be lost or taken twice, and recovery is a chain reset.
     - ``resets`` (single engine)
   * - B7
     - An unload at its target needs its bank read, so a miss behind it cannot leave within three cycles.
     - medium
     - Words behind an unload at its target are exempt from the three-cycle rule.
     - ``backtoback``
   * - B8
     - A negative pitch made the first member the largest, and a window based on it missed the others.
     - low
     - The group carries its smallest member's coordinate.
     - ``angles``, ``span``
   * - B9
     - An addressed VIEW_COMMIT was answered before its derivation ended, so the next commit could be ignored with an identical answer; a commit waiting across a core reset stored a zero entry as valid.
     - low
     - A commit is answered when its derivation has ended; an entry with COUNT 0 is stored invalid.
     - ``registers``
   * - B10
     - ray_out_ready, the marker's closing of ray_in_ready, the unregistered residual capture and hold at chain inputs with a minimum delay of 0 were missing from the timing budget.
     - low
     - Each is now a line of the specification's timing budget.
     - first placement timing (runs/)
   * - B11
     - No outcome was given for a split denominator pair, a slot at or above VIEWS, an invalid entry at the tail, or a ring packet that is never answered.
     - low
     - Each outcome is stated in the interface page.
     - ``registers``, ``backtoback``
   * - A2
     - The first global route on the plan's floorplan found no access point for any of the 1,624 signal pins of the eight flat image and gradient banks, with the pins on tracks and with the grid removed.
     - high
     - Every bank stands upright, in facing pairs with a channel between their pin edges; the outline is unchanged.
     - runs/route-01 (flat rows) and route-02 (upright pairs: all pins reached)
   * - C1
     - Over an 84 um column M1 to M4 are blocked, so M6 carries nearly all east-west signals across it; about 810 nets cross the column of G2 (the gradient pair and the update unit's traffic), 82% of M6 after the router's derating, and route-02 ended with 37 shorts, mostly on M6 in the middle pairs.
     - high
     - Channels of 51.84 um hold the logic that reads and writes each pair, facing its pins, and the grid over the banks keeps one M6 pair in four. Global routing still reports overflow over G1 (all edges have free tracks).
     - runs/route-03 and route-05 (detailed route with no violation); the overflow is still open
   * - C2
     - A repeated clock trunk of about 520 um to the east end costs 235 to 440 ps by the kit's wire resistance, so with two local levels and a gate the east registers reach 340 to 420 ps against the limit of 380 ps.
     - high
     - The stock tree with SLVT buffers and a leaf slew aim of 50 ps (runs/cts-02). A trunk with double width and spacing on M4 to M7 detoured round the congestion over G1 and came out 95 ps later, so it is not built. At SS the registers see 336.8 to 383.7 ps (skew 46.8 ps), 3.7 ps over the limit; TT and FF meet it.
     - ``make clock-tree`` on the finish stage; the SS miss is listed in signoff/pending
   * - C3
     - Upright banks have their supply stripes running east-west on M4, so only vertical straps reach them; M9 straps wider apart than a column could miss a bank, and every strap crossing takes M6 tracks with its via stack.
     - medium
     - M5 straps over each column in the bank grid, and M9 straps every 50 um that every bank reaches through M5 to M8.
     - sign-off grid and IR checks on the finish stage (runs/signoff-01)
   * - C4
     - Two 64-word banks stacked without a gap leave 48 nm between the lower bank's VDD stripe and the upper bank's VSS stripe on M4, against a 72 nm rule that the router does not check between fixed shapes.
     - low
     - Stacked banks stand 2.16 um apart.
     - runs/route-05: routed with no violation
   * - D1
     - Sign-off's crossing check found each raw reset pin reaching 581 registers: the synchronizers' flops were cleared asynchronously, and their output reset registers that have only a synchronous reset, so an assertion could reach them in the middle of a clock edge.
     - medium
     - The synchronizers sample the pins like any asynchronous input, so the registers see assertion and release two edges after the pin. The ready and valid pins are gated by the raw pins, so they still fall at once. The test-mode bypass is an OR: as a select on ``test_mode`` it was synthesized with a redundant term that let the raw pin through with ``test_mode`` held at 0.
     - sign-off crossings pass on the finish stage (runs/signoff-03); the ``resets`` run and the four-state reset check pass
   * - E1
     - The ready and valid pins were gated by the raw reset pins (row D1). When one engine of a chain was reset alone in mid-traffic, its ``ray_in_ready``, ``ray_out_valid`` and ``res_out_valid`` fell at an instant unrelated to ``clk``, and the neighbour's output register enable, input slots and FIFO pointers sampled that edge without a synchronizer. The neighbour, not in reset, could keep a half-updated pointer or a metastable valid. The abutment level's flat timing showed the path at -33.1 ps against a bound of one period that only the constraints gave it (runs/pair-02).
     - high
     - Every handshake pin is driven from registers on its own clock and lowered by the port synchronizer of the core reset, which takes effect at the edge at which the core registers are reset. The reset pins reach only their synchronizers, at both levels. The interface page states what a transfer in the two cycles before the reset takes effect does, and how a chain recovers from the reset of one engine without resetting the others.
     - pair bench run ``resetalone``; sign-off crossings and the flat timing of the abutment level
   * - E2
     - After the core reset of one engine in mid-subset, the reset engine forwards later descriptors without its share of the projection, so the tail can still return all N residuals and every engine updates its image from an incomplete subset, with no error set.
     - high
     - The interface page states that the subset in flight ends with an undefined result in every engine. Recovery loads every tile and its denominators again from the host's copy taken before the subset, and sends the subset again.
     - pair bench run ``resetalone``
   * - E3
     - A marker lost inside the reset engine leaves the engines south of it in FORWARD, which has no time-out, and with TIMEOUT at 0 the engines north of it wait in RESIDUAL for ever.
     - high
     - Recovery sends a marker with N = 0 after every lone reset and waits until STATUS.PHASE reads IDLE in every engine. TIMEOUT must stay non-zero (its reset value is).
     - pair bench run ``resetalone``
   * - E4
     - Engines that finish the interrupted subset advance SUBSET.BASE and the others do not, so one view slot selects different table entries in different engines afterwards.
     - high
     - Recovery writes SUBSET in every engine.
     - pair bench run ``resetalone``
   * - E5
     - Load words for engines south of the reset engine and unload answers are lost without a sign.
     - high
     - Recovery loads every tile again, and the host keeps a time-out of its own on unload answers.
     - pair bench run ``resetalone`` (tile loads after the reset)
   * - E6
     - The host cannot learn which engines updated their image with the interrupted subset: MARKER holds the last accepted marker, not the last completed update.
     - medium
     - Not needed by the recovery, which loads every tile again. A register of the last completed update was not added.
     - none; open as a possible addition
   * - E7
     - Two synchronizers on one pin can differ by one edge, and a pulse shorter than the minimum can be caught by one of them only.
     - medium
     - The interface page states why either order is safe (the ready and valid registers reset to 0 and the ports act on the gated pins) and that a short pulse must be followed by a full reset.
     - reasoning; the ``resets`` run covers pulses of the minimum length only
   * - E8
     - The edges at which the ports close and open, and the last and first transfers, could be read two ways.
     - medium
     - The interface page gives a table of the edges from the pin change.
     - engine bench run ``resets`` (port checks from the third edge after the pin falls)
   * - E9
     - Registers behind clock gates reset only while their gate is open, and the timing of the synchronized reset to 34,000 registers was not stated.
     - medium
     - The specification states that the reset enables the gates of registers with a reset value, and that the synchronized reset is a single-cycle path, which the flow and sign-off time.
     - engine bench run ``resets``; sign-off slack
   * - E10
     - A core reset after the core has raised its acknowledge makes it perform the ring request again after the reset, and rewrite the answer register while the ring side may still capture it.
     - medium
     - Not fixed. A write is performed twice with the same data. A read answer may be corrupted, and the host cannot detect it. The integration notes list it as a restriction.
     - none; open
   * - E11
     - A tail that was reset clears CONFIG.TAIL and forwards descriptors out of its south pins, which the chain's end had no rule for.
     - medium
     - The integration notes require the return path to accept every word at the south end of a chain and the last engine's ``res_in_valid`` to be tied low.
     - pair bench run ``resetalone`` (tail reset)
   * - E12
     - Wording: ``ray_out_valid`` can fall without a transfer at a reset, the reset engine does not forward every word as a miss, and the test-mode bypass was not named.
     - low
     - Fixed in the specification and the interface page.
     - reading
   * - E13
     - The pair bench found that both engines abandon a subset only after TIMEOUT + 3 cycles in DRAIN as seen at the pins, two cycles later than the phase section said, and that recovery step 3 gave no order for reading the engines, so two engines could both read IDLE while the recovery marker sat between them.
     - low
     - The phase section now states TIMEOUT + 2 cycles, as the design counts. Step 3 reads from hop 0 upward once engine 0 has taken the marker.
     - pair bench runs ``groups`` and ``resetalone``
   * - E14
     - The seam missed setup at SS (runs/pair-03): ``ray_in_valid`` reached the enables of the input slots' clock gates, whose clock arrives about 190 ps before the registers' and which need 74 ps of setup, and ``ray_in_ready`` sat at the east end of the ray pin group, about 270 um from its port synchronizer and the ready register, so that one engine's output path and its neighbour's input path together took longer than the period although each met its own 35% budget.
     - medium
     - A slot's gate is enabled by ``ray_in_ready`` and the write pointer, so the slot takes the pins in every ready cycle and only an accepted word moves the pointers; ``ray_in_valid`` reaches only registers on the free-running clock (RTL change after freeze, naming pair-03 and E14). The ``ray_in_ready`` and ``ray_out_ready`` pins stand at the west end of the ray group, beside ``ray_in_valid`` (flow).
     - engine bench (runs/signoff-06) and pair bench (runs/pair-04); the abutment level's flat timing: seam +15.5 ps flat and +8.0 ps with the views at SS (``make pair-flat-timing`` on the layout of signoff-06)
   * - F1
     - In an engine that is not the tail, a miss accepted in a cycle with ``ray_out_ready`` low can find the spare register full and a hit in the middle register in the next cycle; the middle register then takes no word, and the miss leaves in cycle t+4, where the RTL of release 1.1 gave t+3.
     - low
     - Not changed in the RTL. The same comparison found the old RTL late as well when ``ray_out_ready`` was low before cycle t (43 words in one run), and neither late with ``ray_out_ready`` high from t-3 to t+3. The interface page now states the three-cycle rule under that condition.
     - engine bench run ``passthrough`` (``ray_out_ready`` always high); the ray ports' unit bench (three-cycle check with ``ray_out_ready`` high from t-3 to t+3)
   * - F2
     - In the tail, a load or unload word that passes behind a hit leaves in cycle t+4 when the residual unit took a miss in the cycle before, because the hit then meets a residual unit without room.
     - low
     - Not changed in the RTL. The three-cycle rule covers misses and residual words, and the tail consumes every descriptor; the interface page states the extra cycle for words that pass the tail.
     - reading; engine bench run ``workload`` (the engine as tail)
   * - F3
     - The first version loaded the output register and the residual unit's input registers on the offer. The residual unit's unit bench then did not drive the unit's new port, and the ray ports' unit bench overflowed its return ring, because a retired hit waited behind every descriptor offered, hits included.
     - medium
     - The residual unit keeps its ports; the ray ports hold a retired hit back from it while a tail descriptor is offered. The output register takes words by the valid bits again, and a retired hit takes only an open output register, never the spare.
     - unit benches of the ray ports and the residual unit (``tb/unit``)
   * - F4
     - With the first version, a stream without gaps into an engine that is not the tail took 7 to 8% longer, since retired hits were starved. An intermediate version, in which a retired hit could fill the spare register in the cycle in which a hit left the middle register, took the pair's downstream engine to 57,801 cycles a subset (55,819 before), behind a tail that takes a descriptor every second cycle.
     - medium
     - As F3: retired hits take free cycles of an open output register, as before the change, and leave the spare to the in-order path.
     - pair bench run ``chain``: 55,821 cycles downstream and 40,050 at the head; engine bench ``workload``: 55,749 cycles
