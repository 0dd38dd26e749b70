Vega-SQS specification
======================

Vega-SQS is one ordered-subset separable-quadratic-surrogate (OS-SQS) update engine of a CT reconstruction accelerator. Each engine owns a 64 x 64 voxel tile of the slice. For every subset of projection views it adds its tile's share to each ray that crosses the tile (forward projection), backprojects the weighted residuals into its gradient banks (backprojection) and updates its tile (update). Thirty-two identical engines are abutted in two chains of 16. The engine is built once as an ASAP7 hard macro, closed at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C.

This page is the plan and the specification. The pins, words, packets and registers are specified in the interface page, and the plan review is kept in the review table.

Operation
---------

A subset runs in three phases.

#. Forward projection. The host sends ray descriptors into engine 0. Each engine steps the rays that cross its tile through the tile with two-voxel linear interpolation (Joseph's method), adds the tile's share to the ray's partial line integral p, and passes the ray on. Rays that miss the tile pass through in at most three cycles. The tail forms the weighted residual w(p - y) of every ray and sends it north on the residual bus, and every engine stores it in its residual banks.
#. Backprojection. Once an engine has captured all N residuals of the subset, it generates the rays that cross its own tile from its view table, reads their residuals and adds each ray's contributions to the gradient banks, with the interpolation weights of the forward projection bit for bit.
#. Update. The engine writes x = max(0, x - g/d) over the tile and clears g.

Tiles and curvature denominators are loaded and unloaded over the ray bus between subsets. The view table is written over the register ring.

Number formats and arithmetic
-----------------------------

RNE(a / 2^k) denotes a divided by 2^k and rounded to the nearest integer, ties to even. Every narrowing below rounds so. sat_u32 clamps to 0 to 2^32 - 1, sat_s32 to -2^31 to 2^31 - 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - voxel x, line integral y, weight w
     - 16-bit unsigned; w has 16 fraction bits
   * - partial line integral p
     - 32-bit unsigned, saturating
   * - coordinates C0, PITCH, SLOPE, ray coordinate c
     - signed, 10 fraction bits (1024 = one voxel)
   * - interpolation fraction f
     - 10-bit unsigned, the fraction bits of c
   * - SCALE (path length per step)
     - 16-bit unsigned, 14 fraction bits
   * - step sum, projection share
     - 32-bit unsigned, saturating
   * - residual r, gradient g
     - 32-bit two's complement, saturating
   * - denominator d
     - 16-bit unsigned, with the tile exponent E (0 to 15): the denominator is d x 2^E

Forward projection of one hit ray, for steps m = 0 to 63 along the view's major axis:

- c_m = c_b + m x SLOPE, where c_b is the ray's tile-relative coordinate at m = 0;
- i_m = floor(c_m / 1024), f_m = c_m mod 1024;
- X(j) is the tile voxel at major coordinate m and minor coordinate j, or 0 when j lies outside 0 to 63;
- term_m = X(i_m) x (1024 - f_m) + X(i_m + 1) x f_m;
- S = sat_u32(sum of term_m);
- share = RNE(S x SCALE / 2^24);
- p' = sat_u32(p + share).

For 64 steps S cannot exceed 64 x 65535 x 1024 < 2^32, so only the add to p can saturate.

Residual at the tail, for every descriptor whose bin belongs to its view:

- e = p' - 256 x y, exact (p' = p for a miss);
- r = sat_s32(RNE(w x e / 2^16)).

Backprojection of one ray with residual r:

- rs = sat_s32(RNE(r x SCALE / 2^14));
- per step, hi_m = RNE(rs x f_m / 2^10) and lo_m = rs - hi_m;
- voxel (m, i_m) receives lo_m and voxel (m, i_m + 1) receives hi_m, where inside the tile.

A read-add-write adds all contributions that one step of one group gives a voxel (at most two), and saturates once: g = sat_s32(g + sum). The final g is therefore independent of the order of rays while no partial sum leaves the 32-bit range. When saturation occurs with contributions of both signs, the result depends on the engine's processing order (section "Lanes and groups"). The reference model follows that order, and the tests of saturation use contributions of one sign.

Update of each voxel, with D = d x 2^E:

- d = 0: x is unchanged;
- otherwise x' = min(65535, max(0, RNE(x - g / D))), where g / D is the exact quotient and RNE rounds that exact value;
- g is cleared to 0 in either case.

Geometry
--------

The view table holds 64 entries. The host writes an entry in global coordinates (interface page, section "Registers"), and the engine derives tile-relative fields from its ORIGIN register:

- major origin M0 = X0 and minor origin N0 = Y0 for an x-dominant view, the reverse for a y-dominant one;
- C0T = C0 + SLOPE x M0 - 1024 x N0, the tile-relative coordinate of bin FIRST at m = 0;
- the ray of relative bin b = bin - FIRST starts at c_b = C0T + b x PITCH.

A ray is a hit when its coordinate lies in (-1024, 65536) at some step m in 0 to 63. Because c is linear in m, this holds when c_b + min(0, 63 x SLOPE) < 65536 and c_b + max(0, 63 x SLOPE) > -1024. The set of relative bins that hit is a contiguous run, the entry's hit window WIN_LO to WIN_HI, or empty. The derivation computes C0T and then tests b = 0 to COUNT - 1 in order, one bin a cycle, so a commit takes at most COUNT + 64 cycles. A descriptor is a hit when its entry is valid and b lies in the window. The table is read as a word moves from the skid buffer to the middle register, and the window is tested from the middle register in the next cycle, so that each fits one cycle.

The ray coordinates lie in 20-bit signed arithmetic once a ray is a hit (the magnitude of c_b below 2^17 and of c_m below 2^18). C0T and the window scan use 30-bit signed arithmetic. SLOPE is limited to -1024 to 1024 (a slope of at most one voxel a step by the choice of major axis).

Memories
--------

All macros are single-port, with one read or one write a cycle and no write mask. Read data is registered at the bank (two cycles from request to data).

.. list-table::
   :header-rows: 1

   * - Banks
     - Macro
     - Contents
     - Mapping
   * - ``u_image0..3``
     - fakeram_256x64
     - 4,096 voxels of 16 bits
     - voxel (x, y): word row q = y div 4, lane y mod 4 (bits 16k+15:16k); bank (x + q) mod 4; address 4x + q div 4
   * - ``u_grad0..3``
     - fakeram_256x128
     - 4,096 gradients of 32 bits
     - as the image, lane k in bits 32k+31:32k
   * - ``u_denom0..1``
     - fakeram_256x128
     - 4,096 denominators of 16 bits
     - image word n = 4 x address + bank has its four denominators in half n mod 2 of denominator word n div 2 (bank bit 9 of n, address bits 8:1), lane k in bits 16k+15:16k of the half, as in the image word
   * - ``u_resid0..3``
     - fakeram_256x64
     - 2,048 residuals of 32 bits
     - index i: bank i mod 4, address bits 9:2, half bit 10

The word address n of a load or unload word is 4 x address + bank, the order in which the update visits the tile. Two reads are conflict-free by the image mapping: the four words of word rows a to a + 3 of one column lie in four banks (a 16-voxel window), and the words of columns x to x + 15 in one word row cycle through the four banks (a 16 x 4 patch, read four words a cycle).

A residual capture reads the bank word, merges the new half and writes it in the next cycle, from the unregistered read data. One bank takes one capture every two cycles, which is the spacing of residual words. A backprojection read of a bank waits while a capture holds it, since the bank's read register would otherwise take the capture's word. Each image load word also writes zero to the gradient word with its address, so the gradient banks start every tile cleared, after a reset too.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ray ports
     - ``vega_ray_ports``
     - input skid buffer, output register and arbiter; ``ray_in_ready`` registered
   * - ray classifier
     - ``vega_classifier``
     - kind decode, hit test, hop counts, the three-stage in-order path, hit FIFO of 16
   * - group former
     - ``vega_group_former``
     - four open groups keyed by view, issue to the lanes
   * - ray lanes
     - ``vega_lane`` (x8)
     - coordinate, fraction, interpolation product, step sum
   * - voxel window
     - ``vega_voxel_window``
     - bank words to a 16-voxel window or a 16 x 4 patch, per-lane voxel select
   * - gradient merge
     - ``vega_gradient_merge``
     - sums the contributions on each window voxel, read-add-write
   * - ray retire
     - ``vega_ray_retire``
     - share = RNE(S x SCALE / 2^24), add to p, retire FIFO
   * - residual unit
     - ``vega_residual_unit``
     - tail only: w(p - y), rounding, saturation, one word every second cycle
   * - residual port
     - ``vega_residual_port``
     - three-stage pass-through, capture into the residual banks, reads for backprojection
   * - update unit
     - ``vega_update_unit``
     - x = max(0, x - g/d) at four voxels a cycle with four pipelined dividers, clears g
   * - geometry sequencer
     - ``vega_geometry``
     - 64-entry view table, derivation, entry transform, backprojection ray generator
   * - load unit
     - ``vega_load_unit``
     - tile and denominator load and unload
   * - tile banks
     - ``vega_tile_banks``
     - image, gradient and denominator macros and their port selection by phase
   * - ring node and crossing
     - ``vega_ring_node``, ``vega_ring_crossing``
     - ring pass-through on ``ring_clk``, packet decode, request and acknowledge crossing
   * - control
     - ``vega_control``
     - registers, phase sequencing, counters, timeout, sticky errors

The in-order path has three stages: the input skid buffer, the classifier's middle register and the output register. A word accepted at the north pins in cycle t is in the skid buffer in cycle t+1, in the middle register in t+2 and on the south pins in t+3. Hits leave the in-order path into the hit FIFO. ``ray_in_ready`` is registered, and it requires at least four free hit FIFO entries, since up to three accepted words can still be hits on their way. The output register takes words from the in-order path first and retired hits second. A spare register behind it takes a word while ``ray_out_ready`` is low, so that ``ray_out_ready`` steers only those two registers.

The middle register spans the north ray pins, so its load enable must not wait for the hit test, which is a three-operand compare of the bin with the entry's window. The middle register therefore takes the next word when the path that its word would take as a miss is open: a free spare register in an engine that is not the tail, room in the residual unit in the tail. A hit leaves for the hit FIFO in any case, so this is safe whatever the test gives. A hit that meets a closed path leaves a one-cycle gap behind it. To keep that path open, a retired hit takes only an open output register and never the spare, and in the tail a retired hit waits while a descriptor is in the middle register. The marker leaves the middle register once the hit FIFO, the entry transform, the projector and the retire FIFO (and in the tail the residual unit and port) have been empty in two consecutive cycles while the marker is held, which covers a ray that is handed between two units in a cycle in which neither reports it. Both cycles are registered, so these empty flags from across the die reach the take through registers only. Nothing enters the path behind a held marker, so the condition still holds when the marker leaves.

The entry transform reads the table's full port and computes c_b for each hit before the group former. The backprojection ray generator uses the same transform. In the tail, retired hits and misses go to the residual unit instead of the output, one every second cycle.

Lanes and groups
----------------

Lanes run in lockstep as a group of rays of one view. A group steps through m = 0 to 63, one step a cycle in forward projection and one every second cycle in backprojection. Each group carries the coordinate of its smallest member, from which the window base follows at every step.

The group former keeps four open groups, each keyed by a view entry. A ray joins the open group of its view when its c_b lies at least 1024 beyond the last member's in the direction in which the view's coordinates run with bin (the sign of PITCH), and at most 11 x 1024 from the first member's. Otherwise the open group is issued and the ray opens a new group. A group is issued when it is full (8 rays), when the next ray of its view cannot join, when it has waited 16 cycles without a new member and the lanes can take it at once, when a ray of a fifth view needs its place (the oldest group goes), or when a flush is requested (a marker is waiting, or the backprojection generator has ended). Because the rays of a view are parallel, a span of 11 voxels holds along the whole path. Every window voxel then gets at most two contributions in one step, one lane's lo and its neighbour's hi.

- x-dominant step m reads one 16-voxel window of column m: word rows a to a + 3 with a = floor(i_first / 4) for the smallest member coordinate. Rows outside the tile read zero.
- y-dominant steps read a 16 x 4 patch for row steps 4q to 4q + 3: columns from the smallest member column over those four steps, sixteen words over four cycles, double-buffered so that the next patch is read while the current one serves.
- Forward projection issues groups back to back with no idle cycle, except four cycles when a y-dominant group follows an x-dominant one (its first patch has to be read first).
- Backprojection reads in even cycles and writes in odd ones. A group's read-add-write never meets its own writes, because each step or patch touches other words. Consecutive groups of one axis meet only words that have left the write pipeline. At a change of axis the lanes wait until the write pipeline is empty. The backprojection generator issues all x-dominant views of the subset first, in slot order, then all y-dominant ones, so this happens at most once a subset.

Cycle budget
------------

The budget is claimed for one engine configured as tail, from its first accepted descriptor to the end of its update, for parallel-beam views whose bin pitch along the minor axis is 1 to 1.11 voxels, at 8 lanes, with the rays of each view sent together in rising bin order. Groups fill only then, since the group former keeps four open groups keyed by view and a ray joins a group only beyond its last member in the direction of PITCH. On the half-offset workload the 32 views interleaved ray by ray take 172,607 cycles, and each view's bins sent in falling order 168,633 (the bench's run ``workload`` with the rays reordered, on the RTL of commit 5bbd1f6; the reordered run is not kept in the repository). Pitches below one voxel give correct results with one ray a group and are not covered. In a chain, the head engine also waits for its last ray to reach the tail and its residual to return (about 3 cycles an engine each way, and 64 or more for every downstream engine in which that ray is a hit), and a downstream engine sees rays in the order in which upstream engines retire them. Neither is in this budget. Full groups of eight then form at every angle. Every group takes 64 steps, so the worst case is the largest number of groups. With the rays offset half a voxel from voxel centres, an axis-aligned view has 65 hits (coordinates -0.5 to 63.5), and 2,048 rays form 31 views of 65 plus one of 33, or 284 groups. We size the update for that case.

.. list-table::
   :header-rows: 1

   * - Phase
     - Half-voxel offset
     - On voxel centres
   * - forward projection, 64 cycles a group
     - 284 groups, 18,176
     - 256 groups, 16,384
   * - axis changes in forward projection, 4 cycles for each x-dominant to y-dominant change, views alternating
     - 64
     - 64
   * - last residual at the tail
     - about 50
     - about 50
   * - backprojection, 128 cycles a group
     - 36,352
     - 32,768
   * - update, 4,096 voxels at 4 a cycle
     - 1,024
     - 1,024
   * - pipeline fill, drains, phase changes, divider latency
     - about 250
     - about 250
   * - total
     - about 55,920
     - about 50,540

The requirement is at most 56,000. With two dividers (2,048 update cycles) the half-offset case would take about 57,000, so the update unit has four. The workload that measures the figure uses the half-voxel offset.

Floorplan
---------

The outline is a strip five times as wide as it is tall, with the long edges north and south, so that engines stack north to south. The 14 macros take 13,760 um2 by their Liberty views (14,045 um2 by their outlines). The first synthesis gave about 117,000 cells (34,000 of them registers) and 32,350 um2 of cells and macros together (runs/synth-01, place-01 and ci-01), and the routed layout about 143,000 cells, against the plan's estimate of 80,000. That is the planned size from now on. The area is about twice the plan's cell estimate, because every ray in flight carries its 92-bit payload and the view table holds 122 bits an entry. At 63% starting utilization the core needs about 51,800 um2, so the die is 529.20 x 105.84 um with a 2.16 um margin (core 524.88 x 101.52 um, 53,286 um2). The RTL was frozen at commit 17bd028, and with it the outline: die 529.20 x 105.84 um (56,010.5 um2), core 524.88 x 101.52 um (``VEGA_CORE_SIZE`` in flow/config.mk). After the freeze an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

- Every bank stands upright (16.7 um wide, 42 or 84 um tall). The plan first laid the image and gradient banks flat in two rows, but the banks' pins are small M4 squares on one long edge under an M4 obstruction, and turned flat they have no legal access (runs/route-01, review row A2).
- Stacked 64-word banks stand 2.16 um apart, because abutted banks left M4 faults at the seam (runs/route-02 and route-04). West to east: the residual banks in a facing pair beside the residual pins; three facing pairs of image and gradient banks in the middle of the strip (G0 with I0 over I1, I2 over I3 with G1, G2 with G3), each pair with its pins facing a channel of 51.84 um and the pairs 19.56 um apart; the denominator banks in a facing pair at the east end beside the update unit. The logic that reads and writes a pair (bank registers, lanes, window and merge) sits in its channel, facing the pins, because over a bank only M6 runs east to west and a narrow channel sent that traffic across the banks (runs/route-03). Over the banks the grid keeps the M5 straps that feed them and every second M6 pair (section "Power").
- Ray pins are centred over the lanes, residual pins over the residual banks, ring pins at the west end next to the ring node. Chain pins are on M5, and every south pin is at the x of its north partner. Clock, reset and scan pins are on the west edge.
- Signals route on M1 to M7. M8 and M9 carry the power grid, and VDD and VSS are pins on M9 straps that run the full height, so abutted engines join their straps end to end.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 709 ps (func), 4 ns (shift)
     - core
   * - ``ring_clk``
     - 4 ns
     - register ring, asynchronous to ``clk``

The ring node's request and acknowledge pair crosses between the clocks, each through a two-flop synchronizer, with the request and answer data held stable in registers that have no reset. Only the request and acknowledge flops reset, so a reset on one side never corrupts data that the other side samples. The core side also samples ``ring_rst_n`` through a two-flop synchronizer on ``clk`` and starts no access while the pin is low, because the request level and the held words power up in any state and only the ring reset clears the level.

Each reset pin reaches only two-flop synchronizers, on assertion and on release, and in test mode the OR that lets the pin drive the resets of its own domain directly. Those of ``rst_n`` are on ``clk``, and those of ``ring_rst_n`` on ``ring_clk`` but for the crossing's one on ``clk``, which has no test-mode OR. The kit's scan flops have no asynchronous reset, so every register resets synchronously. ``rst_n`` feeds two synchronizers on ``clk``: the core one, whose output fans out to every register of the core and is timed as a single-cycle path, and the port one, whose short net gates the registers behind ``ray_in_ready``, ``ray_out_valid`` and ``res_out_valid``. Both sample the pin at the same edges, so the ports close when the synchronized reset rises, one edge before the core registers take their reset, and open again once the registers behind them leave it. The interface page, section "Resets", gives the edges and why a one-edge difference between the two synchronizers is safe. The ring node gates ``ring_out_valid`` by the synchronized ring reset. The minimum assertion of each reset is 4 cycles of its clock, which gives at least four cycles of synchronous reset in every register of the domain. The clock gates of registers with a reset value are enabled by the reset. A core reset clears every pipeline, FIFO and handshake of the core in that cycle. The effect of each reset alone, and how a chain recovers from the reset of one engine, are given in the interface page, section "Resets".

Full scan uses 16 chains: 15 on ``clk`` and one on ``ring_clk``. Clock gates (wrapper ``vega_clock_gate``, with the test enable on ``scan_en``) sit on the view table entries, idle lanes, patch registers, FIFOs and the update unit. Shift runs at 250 MHz on both clocks.

``rst_n``, ``ring_rst_n`` and ``scan_en`` have no clock. Each is bounded from its source in the array to the registers it reaches, with clock latency ignored, and the bound is split in two: the array's share runs from the source to the engine's pin, and the engine's share from the pin to its registers, their setup included. Each reset keeps the total it always had, one period of its domain (in shift the shift period of 4 ns). ``scan_en`` changes only between the modes, while the clocks run at the shift rate of 250 MHz or stand still, since the specification has no capture at the core period; its total is therefore one shift period, 4 ns, as for ``test_mode``. Each engine's share is its figure at SS on the layout of signoff-09 (runs/views-bounds-01) plus at least 50 ps, rounded up, since the engine's setup target counts these bounds with its other paths. The array keeps the rest.

- In func ``rst_n`` reaches only the two synchronizers on ``clk`` (237.7 ps from the pin) and ``ring_rst_n`` the one on ``ring_clk`` and the crossing's one on ``clk`` (72.8 ps on signoff-09, which had only the first), at 0 ps of slew on the pin as ``make views`` times them. The engine takes 300 ps for ``rst_n``. The layout flow bounds ``ring_rst_n`` by the whole ring period, so its figure follows the placement: it read 180.9 ps on build D15 of runs/margin-01 and 179.4 ps on the layout of release 1.2 (runs/signoff-10), over a share of 150 ps taken from signoff-09, and 219.0 ps on the layout of runs/signoff-11, still at the synchronizer on ``ring_clk``. The engine takes 400 ps, a tenth of the ring period.
- In shift both reset pins also drive the resets through the test-mode OR and lower the ready and valid pins, behind which the outputs' shift budget counts (1.4 ns on ``clk``, 1.6 ns on ``ring_clk``). Sign-off's timing on the same layout then reads 1,774.6 ps from ``rst_n`` to ``ray_out_valid`` and 2,122.8 ps from ``ring_rst_n`` to ``ring_out_valid``. The engine takes 2 ns and 2.4 ns, which leaves the array half the shift period and the ring port budget.
- ``scan_en`` is held by case analysis in both sign-off modes and is free only in the layout flow. It reaches every scan flop and clock gate through its buffer tree, 594.7 ps from the pin. The engine takes 650 ps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - Total
     - Engine, pin to registers
     - Array, source to pin
   * - ``rst_n``
     - func
     - 709 ps
     - 300 ps
     - 409 ps
   * - ``rst_n``
     - shift
     - 4,000 ps
     - 2,000 ps
     - 2,000 ps
   * - ``ring_rst_n``
     - func
     - 4,000 ps
     - 400 ps
     - 3,600 ps
   * - ``ring_rst_n``
     - shift
     - 4,000 ps
     - 2,400 ps
     - 1,600 ps
   * - ``scan_en``
     - layout flow
     - 4,000 ps
     - 650 ps
     - 3,350 ps

Sign-off times func and shift with the engine's shares. Synthesis and the layout flow keep each pin's whole bound, because the shares read there gave a different netlist, placement or repair in three trial builds, one of which missed setup at the pair's ``ray_in_ready`` by 19.9 ps (runs/views-bounds-01). The views carry no arc on the three pins, since a setup arc against the clock pin cannot hold a bound that ignores the clock latency. ``make views`` writes the engine's figure at each corner beside each view and fails where one lies over its share, which also holds the layout flow's ``scan_en`` to 650 ps. The pair's constraints bound the array's share from the pair's ports to both engines' pins.

A release that reaches the engines of the array at different edges is safe, since each reset pin reaches only its engine's synchronizers and every ready and valid pin is a clocked register lowered by the port synchronizer (review row E1). A neighbour therefore sees a late engine as a stall at a clock edge, which the bench runs ``resets`` and ``resetalone`` exercise. The bound keeps each release path short and does not align the engines.

The total of ``scan_en`` was one core period before release 1.2, which left the array 59 ps after the engine's share, less than the pair's own path from its port to the engines' pins (49.5 ps at SS, runs/views-bounds-01) leaves to the level above. One shift period, the rate at which the pin may change, leaves the array 3,350 ps. The layout flow still bounds ``scan_en`` by one core period, which is stricter than the engine's share needs.

Timing budgets
--------------

- Setup uncertainty 21 ps, hold 8 ps, 5% OCV on cells and nets; setup at SS, hold at SS and FF. The SRAMs have one typical view and carry a 10% derate. Their 218 ps clock-to-output is registered at the bank before any further logic.
- Chain ports: input and output delay 35% of the period (248 ps), minimum 0. Ring ports: 1.6 ns, minimum 0. Chain inputs go straight to a register and chain outputs come straight from one, except ``ray_in_ready``, ``ray_out_valid`` and ``res_out_valid``, which pass one gate with the port reset. ``ray_in_valid`` reaches registers on the free-running clock only: the input slots' clock gates are enabled by ``ray_in_ready`` and the write pointer, so a slot takes the pins in every ready cycle, and only an accepted word moves the pointers.
- The window and merge span about 250 um, so bank words pass a transport register between the bank and the lanes, and the merge is pipelined over two stages inside the two-cycle backprojection step.
- Two paths start at an SRAM output without the bank register: the residual capture merges the read word and writes it in the next cycle (about 370 ps with the SRAM's 10% derate), and nothing else does.
- ``ray_out_ready`` drives the output, middle and skid enables and the retire pop within the cycle, so that path has about 390 ps after the 35% input budget. Accepting a marker closes ``ray_in_ready`` through a path from the pins to the ready register.
- With a minimum input delay of 0, every chain input register sees its own clock latency as hold margin to recover, so hold buffers at the chain inputs are budgeted along with those at the SRAM inputs.
- The update unit writes a word L cycles after reading it, with L not a multiple of 4, so its write never meets that cycle's read on the same bank.
- SLVT is at most 35% of the cells.
- Static IR drop is shared between the levels: 2.5% for the engine and 0.5% for the abutment level's own grid.
- Clock insertion delay from the west pin is at most 380 ps at SS, skew at most 60 ps.

Power
-----

The engine's share of the static drop is 2.5% of 0.7 V (17.5 mV) on each rail, with the array's bumps as the feed: a 16 um pad footprint on each M9 strap pair every 50 um (signoff/vega_sqs.power.toml). The banks set the grid. A 256 x 128 bank draws 3.5 mW (5.0 mA) and a 256 x 64 bank 2.0 mW (2.9 mA) through its M4 rails, in an upright column only 16.7 um wide, while the logic around it draws about 2 mW per 1,000 um2. Each bank's current goes up through five levels, and each level is sized so that the bank's current splits over enough parallel paths to keep that level within its share (bank straps 6 mV, M6 to M8 4 mV, M8 and M9 to the pad 7.5 mV). Resistances are the platform's per-um figures scaled by width (M5 0.46, M6 0.38, M7 0.40, M8 0.34 ohm a square); the currents are the largest that sign-off reported around the worst bank (image bank 1) of the committed grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
     - Paths for one 256 x 128 bank and rail
     - Largest current
   * - M4 rails to M5
     - bank grid, 0.312 um every 5.376 um
     - 3 straps, each fed every 10.8 um by an M6 pair: 48 segments of 5.4 um (8 ohm, 0.1 mA, about 0.4 mV)
     - 0.57 mA on M5
   * - M5 to M6
     - bank grid, 0.288 um pairs every 10.8 um
     - 8 pairs across the bank
     - 1.26 mA on M6
   * - M6 to M7
     - core grid, 0.544 um every 10.752 um
     - 2 straps over the bank, each crossed by 8 pairs
     - 2.30 mA in one via array, 1.39 mA on M7
   * - M7 to M8
     - core grid, 2.0 um every 10.8 um
     - 8 straps over the bank, each carrying its band sideways up to 25 um to an M9 strap (4.3 ohm)
     - 2.61 mA on M8
   * - M8 to M9 and the pad
     - core grid, 2.0 um every 50 um, full height
     - the two straps beside the bank, to the pad at the middle of the height
     - 4.29 mA on M9

The first grid fed each bank's M4 rails through 0.12 um M5 straps (41 ohm over the 10.8 um to an M6 pair, 4.3 mV at 0.21 mA), took the current out through one M6 pair in four, and spread it on 1.6 um M8 straps every 21.6 um, which carried 3 to 4.4 mA over 13 um. Widening the bank's M5 straps and using every second M6 pair halved the drop, and the stronger M8 and M9 halved it again:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Run
   * - bank M5 0.12 um, one M6 pair in four, M8 1.6 um every 21.6 um, M9 1.6 um
     - 4.70%
     - 6.64%
     - signoff-03
   * - bank M5 0.312 um, every second M6 pair
     - 3.31%
     - 3.27%
     - signoff-02, f8
   * - as f8, with M8 2.0 um every 10.8 um and M9 2.0 um (committed)
     - 1.85%
     - 1.94%
     - signoff-05
   * - as above, with the bank grid's M4 landings 0.072 um tall
     - 1.85%
     - 1.96%
     - signoff-06

M8 and M9 carry no signals, so the stronger upper grid costs no routing. The bank straps cost M5 and M6 tracks over the banks, and the routed layout still meets setup and hold with them (runs/signoff-06). The vias from the banks' M4 rails to the M5 straps land on the rails, which the banks' abstracts do not draw in the GDS. A landing as tall as the rail (0.096 um, four times the minimum width) breaks the deck's rule against even multiples (M4.W.3, 3,404 markers in runs/pair-03), and a patch of 0.120 um over it stood outside the bank's pin, which the router read as shorts to the bank's obstruction. The landing is therefore 0.072 um tall, inside the rail, and still encloses the cuts by 0.024 um.

Clocking
--------

``clk`` enters at the west pin (x = 0, y = 58.3 um) and is distributed by the tree builder's own tree, built with SLVT buffers and a leaf slew aim of 50 ps. Its insertion at SS, on the latest flop of the finished layout of signoff-09, is:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - At SS
     - Arrival
   * - pin and root buffer next to it
     - 1
     - 23.0 ps
     - 23.0 ps
   * - distribution along the strip (spans of about 117, 129, 108 and 29 um, and a last buffer)
     - 5
     - 200.9 ps
     - 223.9 ps
   * - clock gate
     - 1
     - 33.6 ps
     - 257.5 ps
   * - levels behind the gate, to the register's pin
     - 3
     - 115.7 ps
     - 373.2 ps

Registers without a gate are fed from a deeper leaf of the distribution, so that they land in the same window. The tree builder balances gated branches against the rest, and the clock gates arrive about 130 ps before the registers. Global routes read the tree 60 to 70 ps late, so a tree is judged on extracted wires. Routing spreads the tree by 10 to 20 ps, so the ECO stage first evens out the routed tree on extracted wires, and then repairs timing.

The stock tree alone did not meet the insertion limit at SS: on the layout of signoff-07 it read 332.9 to 383.9 ps and 51.0 ps of skew, with the bank ``u_banks.u_grad3.u_macro`` latest behind a BUFx2 that padded its branch and twelve line registers behind a BUFx3 leaf. With the same settings, the stock tree gave 360.0, 374.9, 376.5, 387.2 and 398.5 ps at the latest register on earlier layouts of this RTL and the RTL before E14 (runs/cts-03, signoff-05, signoff-06), and settings of the tree builder tried on one placement (its clock wire estimate, a single buffer size, a bound on leaf clusters, copies of clock gates, gates moved to their registers) gave no routed tree under the stock one (runs/cts-04). The ECO therefore sizes up the clock buffers above the latest pins on extracted wires (``flow/clock_cap.tcl``, runs/cts-05). In each round, while a clock pin of ``clk`` arrives after 374 ps at SS, the leaf driver of the latest pin and the two buffers above it are tried at every larger size, and the trial that makes the latest pin earliest is kept, each trial judged on every clock pin near the cap, since a larger buffer slows its siblings. The rows are then legalized with every clock cell held in place, because a buffer that the legalizer moves away from its wires comes out later than judged (12 ps in one trial), and the round routes the changed nets again. The cap is applied in every round, because legalization also moves flops and with them the leaf wires. On the layout of signoff-09 the tree reads 333.6 to 373.2 ps and 39.5 ps of skew at SS (257.7 to 293.7 ps and 36.0 ps at TT, 216.6 to 252.9 ps and 36.4 ps at FF); the four rounds took 11, 3, 1 and 0 steps of sizing. On the layout of release 1.2 (runs/signoff-10) the tree reads 326.7 to 362.6 ps and 35.9 ps of skew at SS (248.7 to 284.6 ps at TT, 206.3 to 242.9 ps at FF), and the cap took no step. The tree builder is given the SLVT buffers as its list, since left to itself it took RVT buffers on one layout, whose tree came out 140 ps later (runs/margin-01). On another placement of the same netlist (a density of 0.69) the tree step gave 338.8 to 368.2 ps, the cap found no larger buffer that made the latest pins earlier, and the finished tree read 382.0 ps, so the limit is not met on every placement.

The tree builder moves every clock gate to the middle of the registers it gates, but not the cells that drive its enable. Before the rows are legalized, the flow moves each gate farther than 20 um from the middle of its registers there itself, with up to two cells that drive only its enable (``flow/clock_gates.tcl``). A read gate and its enable flop left 170 um from the gate's registers had given -627 ps at the enable pin after the tree (runs/port-04). The tree builder can also hang a few registers on a leaf far from them: in each ECO round, a register clock pin with more than 65 ps of slew at SS moves to the sibling leaf nearest to it (``flow/clock_slew.tcl``). On signoff-09 two flops of the voxel window moved that way, from 71.5 ps at TT to 44.3 ps at most, against 60 ps. A pin moves only to a sibling that is nearer to it than its own leaf, since a pin beside a loaded leaf would only load the sibling, and on one layout such moves went back and forth 206 times (runs/margin-01).

The architecture planned a trunk on M6 and M7 with taps at fixed columns. Built by query with eight taps joined level by level (runs/cts-03), it reached every tap within 2.4 ps, but only at 227 ps, because each trunk stage took 38 to 55 ps on global routes. The columns below it were also very unequal (85 to 1,536 clock pins, up to 163 of them gates), and the tree builder cannot balance columns against each other under a fixed trunk. It ended at 171.6 ps of skew against 81.9 ps for the stock tree on the same placement, so the flow does not build it.

The port registers (the registers on the chain, residual, ring and scan port paths) must sit within 5% of the period (35.45 ps) of the mean arrival at every corner, since port budgets count from that mean. Placing them in the rows next to their pins, to shorten the seam, cost setup and clock slew and was not kept (runs/port-02). Each port has a buffer in the row next to its pin, and the net from the pin to it is kept from repair. The keep-outs above and below the bank columns leave the two rows along the core edge open, so that the buffers of the pins above a column stand at their pins too (within 3.2 um, from up to 13 um, runs/port-04). The cells on the latest path to every chain output are SLVT, since the neighbour's input needs more of the period than the engine's own budget gives it. Timing-driven global placement takes that buffer from 17 chain ports, so before sizing the flow gives each of them a buffer at its pin again (``flow/port_nets.tcl``). The clock ports are left to the tree: a buffer on ``clk`` put a BUFx2 at the root of the tree and cost about 45 ps of insertion (runs/cts-04).
