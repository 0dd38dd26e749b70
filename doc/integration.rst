Integration notes
=================

These notes are for the owner of the array, who places 32 copies of the engine in two chains of 16. The pins, words and registers are specified in the interface page.

The SRAMs have one Liberty view, typical at 0.7 V and 25 C. The constraints give it to every corner with a 10% derate on its delays and none on its setup and hold checks, so every setup, hold and clock-to-output figure on this page, and every view, is an estimate at the SRAM boundary.

What the engine needs and guarantees
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Need or guarantee
   * - Outline
     - 529.20 x 105.84 um, placed R0 only, the long edges north and south; the LEF abstract blocks M1 to M9 over the whole outline.
   * - Abutment
     - Engines stack north to south with no gap: every south pin lies at the x of its north partner (``flow/pin_order.txt``), so the chain nets need no routing. Clock, reset, scan and ring pins are on the west edge.
   * - Supply
     - VDD and VSS are M9 straps 2.0 um wide, 50 um apart per net and the full height, VSS centred 12.16 um and VDD 37.16 um from the west edge, so abutted engines join them end to end. A bump belongs on each strap pair at the middle of the engine's height, with a 16 um pad footprint (signoff/vega_sqs.power.toml gives the points sign-off fed).
   * - Power and drop
     - 126.7 mW at TT in the bench's workload (runs/signoff-11). The engine's own static drop is 2.11% on VDD and 1.94% on VSS against its share of 2.5%; the chip's grid keeps 0.5%.
   * - Clocks
     - ``clk`` 709 ps and ``ring_clk`` 4 ns at the west pins; the timing figures of this row are estimates at the SRAM boundary. The engine's insertion is 333.4 to 375.4 ps at SS (the limit is 380 ps; runs/signoff-11), and it is held inside the views; the mean arrival at the registers from each clock pin comes with the views. The chain ports are timed engine to engine, so the spine must give neighbouring engines' ``clk`` pins matched latency: the seam keeps 74.8 ps of setup at SS with the views (the ready path; runs/pair-10), which any spread between neighbours uses up, and at FF the seam's hold margin of 68.9 ps bounds the spread the other way.
   * - Resets
     - ``rst_n`` and ``ring_rst_n`` in any order, each at least 4 cycles of its own clock while that clock runs; they reach only the engines' synchronizers. Each is bounded by one period of its domain from the array's source, of which the array has 409 ps for ``rst_n`` and 3,600 ps for ``ring_rst_n`` up to the engine's pin in func, and 2 ns and 1.6 ns in shift (section "Hand-off views"). The ports follow the synchronized reset (interface page, section "Resets"). A reset shorter than the minimum must be followed by a full one.
   * - Chain ends
     - The host sets CONFIG.TAIL in the last engine. At the south end the return path holds ``ray_out_ready`` high and takes every word, and the last engine's ``res_in_valid`` is tied low. Engine 0's north pins meet the host.
   * - Ring
     - One addressed packet outstanding at a time, 32 idle ring cycles after a broadcast and 640 after a broadcast VIEW_COMMIT; a dropped packet is never answered (interface page, section "Register ring").
   * - Timing views
     - Liberty views at SS, TT and FF, estimates at the SRAM boundary, one corner a run, and a LEF abstract (``make views``, ``make handoff``). They agree with the engine's own timing within 1.5 ps and carry no arc on ``rst_n``, ``ring_rst_n`` and ``scan_en``, whose engine figures come beside them.
   * - Not signed off
     - The items of signoff/pending, each with its figure and cause; the README lists them.

Placing the chain
-----------------

- Engines stack north to south. Each south pin sits at the x of its north partner (the pin order is kept in ``flow/pin_order.txt``), so the south pins of engine k touch the north pins of engine k + 1 without routing.
- Clock, reset and scan pins are on the west edge and are fed from the chip's clock spine. ``clk`` and ``ring_clk`` of all engines of a chain come from the spine with matched latency, because the chain ports are timed as abutted registers with 35% of the period on each side.
- VDD and VSS are M9 straps that run the full height of the macro, so abutted engines join their straps end to end. The array's supply bumps land on those straps.

Setting up a chain
------------------

#. Assert ``rst_n`` and ``ring_rst_n`` of every engine of the chain so that they overlap, each for at least 4 cycles of its clock, then release them in either order. At power-up ``ring_rst_n`` must be low before ``rst_n`` is released: a core reset that ends before the first ring reset may perform one register access from the crossing's power-up state (interface page, section "Resets").
#. Over the ring, set CONFIG.TAIL in the last engine (hop count 15 from engine 0), and ORIGIN in every engine.
#. Write the view table, usually by broadcast: the four VIEW_DATA registers and VIEW_COMMIT for each entry, with 640 idle ring cycles after each broadcast commit. Set SUBSET.
#. Load every engine's tile and denominators with load words (hop count = engine number), then EXPONENT. A tile load also clears the engine's gradient banks, so a tile must be loaded after every core reset.

Host rules
----------

- Keep one addressed ring packet outstanding, and wait for its answer at the chain's end before the next. Broadcast writes are not answered; leave 32 idle ring cycles after them. A packet that an engine drops is never answered, so the host needs a time-out.
- Send a subset's descriptors with view slots below SUBSET.VIEWS, then the end-of-rays marker with the subset's ray count N. Every later word waits at the north pins of engine 0 until that engine's update has ended.
- Offer a subset's first word only once the previous subset's marker has left the tail and 3 cycles for every engine of the chain have passed (the recovery's marker with N = 0 excepted). Residual words carry no subset, and an engine counts toward a subset every residual word that it captures after that subset's first word; under this rule the late residual words of a subset abandoned on TIMEOUT reach every engine first and are not counted. Without a TIMEOUT the rule costs nothing, because engine 0 opens its input only after its own backprojection and update, which start after the tail's last residual word has reached it.
- The tail consumes descriptors and returns one residual word for each, north along the chain to engine 0's ``res_out`` pins. The marker and unload words leave the tail's south pins, an unload with hop count 31 (answered) or 30 (refused because its engine was busy). Load words never leave the tail.
- Unload words are executed only in IDLE, so unload a tile after its engine's update.

Errors and recovery
-------------------

Each engine sets a sticky bit of ERROR for a timeout, a load word that ran past the tail, a tail descriptor whose bin lies outside its view, and a load or unload that arrived outside IDLE. An engine that abandons a subset on TIMEOUT still passes on the words it holds, the marker last, and the tail still returns the residual words of the subset before its marker. Under the host rule on a subset's first word (section "Host rules"), those late residual words reach every engine before the next subset's first word and are not counted toward it. A core reset of one engine alone loses the words inside it, and the subset in flight ends with an undefined result in every engine. The neighbours' ports stall at a clock edge, so no other engine needs a reset. Recovery follows the interface page, section "Resets": a marker with N = 0, all engines back in IDLE, the reset engine set up again, SUBSET written in every engine, every tile and its denominators loaded again from the host's copy, ERROR cleared, and the interrupted subset sent again. At the south end of a chain the return path must accept every word (``ray_out_ready`` held high), since a tail that was reset forwards descriptors until CONFIG.TAIL is written again, and the last engine's ``res_in_valid`` is tied low. Do not assert one engine's core reset while an addressed ring request to it is outstanding: the core may perform the request again after its reset and rewrite the answer while the ring side captures it (design review row E10).

Abutment level
--------------

The abutment level ``vega_pair`` holds two engines, ``u_north`` and ``u_south``, abutted north to south. It checks that every chain pin meets its partner, that one clock spine serves both engines, and that the chain works across the seam. Its ports are those of one engine, with these differences:

.. list-table::
   :header-rows: 1

   * - Port
     - Connects to
   * - ``ray_in_*``, ``res_out_*``, ``ring_in_*``
     - ``u_north``'s north pins
   * - ``ray_out_*``, ``ray_out_ready``, ``res_in_*``, ``ring_out_*``
     - ``u_south``'s south pins
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - both engines
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``u_north``'s chains 0 to 15
   * - ``scan_in[31:16]``, ``scan_out[31:16]``
     - ``u_south``'s chains 0 to 15

The ring passes ``u_north`` first, so ``u_north`` is hop 0 and ``u_south`` hop 1. The host sets CONFIG.TAIL in ``u_south``.

Hand-off views
--------------

The engine is handed over as a LEF abstract and one Liberty view for each of SS, TT and FF, written from the routed layout by ``make views STAGE=finish``. The figures below are from the layout of runs/signoff-09 (built with the flow of commit 81bb54b), which is the layout of release 1.1 (commit 3e061f8): ``make signoff`` on a clean clone of it rebuilt the same files and gave the same figures (runs/release-03).

For release 1.2 the same steps ran on the layout of runs/signoff-10: every setup, hold and clock-to-output arc of the views agrees with the layout's own timing within 1.47 ps at SS, 1.03 ps at TT and 0.78 ps at FF, and the engine's figures of the unclocked inputs are in the table of section "Unclocked inputs". The pair built on that engine (runs/pair-09) keeps +56.6 ps of setup across the seam at SS with the views (+57.0 ps flat), +22.3 ps and more at its chain ports and +36.3 ps and more of hold at FF. For the engine of runs/signoff-11, whose RTL mends the held marker, the residual count, the backprojection read and the ring crossing, the views agree with the layout's own timing within 1.38 ps at SS, 1.07 ps at TT and 0.84 ps at FF, and the engine's figures at SS of the unclocked inputs are 172.6 ps for ``rst_n``, 219.0 ps for ``ring_rst_n`` and 543.2 ps for ``scan_en``. The pair built on it (runs/pair-10) keeps +74.8 ps of setup across the seam at SS with the views on the ready path and +118.9 ps on the data path (+75.2 and +119.5 ps flat), +21.2 ps and more at its chain ports and +35.9 ps and more of hold at FF, the seam's own at least 68.9 ps. The tables of the sections below keep the figures of the layouts they name.

- Parasitics are extracted once. The same run writes the final netlist and the abstract, which blocks M1 to M9 over the whole outline and keeps the signal pins and the VDD and VSS straps on M9 as pins.
- Each view is written by a run that loads only its own corner's libraries. With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the level above.
- The constraints are the engine's own with ``scan_en`` free and ``test_mode`` held at 0 (``constraints/vega_sqs_views.sdc``), so one view serves func and shift. With ``test_mode`` free the views held the test-mode bypass of the port reset as arcs from ``rst_n`` to ``ray_in_ready``, ``ray_out_valid`` and ``res_out_valid``, which case analysis at the level above cannot cut, and the pair read -143.3 ps of setup on them (runs/pair-03). In shift those arcs end at registers whose scan enable selects the scan input, so the views leave nothing out that shift times. ``VEGA_SDC_VIEWS`` leaves out the input driving cell, whose delay the view writer would otherwise add to every arc from the clock pin. With the router's present version an SS view written with the driving cell is the same file as one written without it, so the setting now only guards against a change of the writer.
- The views carry the engine's clock insertion inside their arcs and as clock tree paths, so the level above balances only its own spine.
- Beside each view, ``vega_sqs_CORNER.arrival`` gives the mean clock arrival at the engine's registers from its ``clk`` and ``ring_clk`` pins at that corner. The engine's port budgets count from that mean, so a level above that times the engine by its views counts its own budgets for the engine's ports from the clock pin plus this figure (section "Port budgets of the pair").

``make views`` also checks the abstract against the layout and the RTL. The abstract is 529.20 x 105.84 um, equal to the die, and has 312 signal pins, equal to the RTL's 312 ports, besides VDD and VSS.

Unclocked inputs
~~~~~~~~~~~~~~~~

``rst_n``, ``ring_rst_n`` and ``scan_en`` have no clock, and the views carry no arc on them: their constraints cut every path from the three pins. Each pin is bounded from its source in the array with clock latency ignored, and the specification (section "Clocks, resets and scan") splits the bound between the array, up to the engine's pin, and the engine, from the pin to its registers. Before, the view writer turned the engine's whole bound into a setup arc against the clock pin and took the clock insertion at the capturing register off it, which left the arc up to 283.8 ps optimistic (layout of signoff-09).

Beside each view, ``vega_sqs_CORNER.bounds`` gives one line for each pin: the engine's share, its figure at that corner, and the clock and pin of the register at the end of its longest path (ps). The figure is that path from the pin, at 0 ps of slew, with the register's setup, timed by the engine's share alone once the view is written. On the layout of release 1.2 (runs/signoff-10):

.. list-table::
   :header-rows: 1

   * - Pin
     - Engine's share
     - Figure at SS
     - At TT
     - At FF
     - Array's share
   * - ``rst_n``
     - 300 ps
     - 172.9 ps
     - 122.2 ps
     - 95.0 ps
     - 409 ps
   * - ``ring_rst_n``
     - 400 ps
     - 179.4 ps
     - 116.9 ps
     - 84.3 ps
     - 3,600 ps
   * - ``scan_en``
     - 650 ps
     - 549.9 ps
     - 402.5 ps
     - 330.2 ps
     - 3,350 ps

The chip must bring each pin from its source to every engine's pin within the array's share at SS, clock latency ignored and with no hold check: 409 ps for ``rst_n`` and 3,600 ps for ``ring_rst_n`` in func. In shift the reset pins also reach the resets and the ready and valid pins through the test-mode bypass, and the array's shares are 2 ns and 1.6 ns. Engines need not leave reset at the same edge, since each reset pin reaches only its engine's synchronizers and the ready and valid pins follow them at clock edges (review row E1, bench runs ``resets`` and ``resetalone``). ``scan_en`` is held in func and shift, and changes only between them while the clocks run at the shift rate or stand still, so its total is one shift period and the array's share 3,350 ps; it binds only a flow that leaves the pin free.

The pair's constraints time the array's share from the pair's ports to both engines' pins, where the views end each path. On the pair of runs/views-bounds-01 these paths take 46.4 ps for ``rst_n``, 52.5 ps for ``ring_rst_n`` and 49.5 ps for ``scan_en`` at SS. The pair's flat timing does not check these bounds, since an engine's pin is no path end once the engine is flat.

Views against the engine's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` also compares every setup, hold and clock-to-output arc of each view with the router's timer on the same routed layout and SPEF, at the same corner and with only that corner loaded; ``make signoff`` runs the comparison after the pair's run. Both sides are read at the slew and load of the engine's constraints, 0 ps at every input and 4 fF at every output. Clock uncertainty is left out on both sides, because the level above applies its own. The view's clock-to-output arcs carry no derate, since the level above derates the engine as a cell, while its setup and hold arcs carry the engine's 5%, and the timer is set up the same way for each kind. An arc fails where the two differ by more than 5 ps or where one side lacks it. The timer also times each unclocked input by the engine's share, and the check fails where a figure beside a view differs from the timer's by more than 5 ps, where either lies over the share, or where a view carries any arc on or from one of the three pins. ``make views-test`` shows the comparison failing on an SS view written by a run that read the FF libraries after the SS ones (1,171 failures, the three figures among them), on a view with one table row cut, on a view written without the cut of the three pins (their eight old setup arcs) and on a share of ``rst_n`` set to 100 ps beside the view.

On the layout of signoff-09, with the views written from the constraints with the cut (runs/views-bounds-01), the comparison passes with no pending row. Differences are the view less the timer, so a negative one is a view that is optimistic:

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - TT
     - FF
   * - All 1,224 arcs, over 5 ps
     - none
     - none
     - none
   * - Clock-to-output, late and early
     - none, worst -1.43 ps
     - none, worst -1.03 ps
     - none, worst -0.85 ps
   * - Setup and hold of the clocked inputs, 612 arcs
     - none, within 0.01 ps
     - none, within 0.01 ps
     - none, within 0.01 ps
   * - Figures of the 3 unclocked inputs
     - within 0.04 ps
     - within 0.04 ps
     - within 0.04 ps

Before the cut, the views of the same layout carried the unclocked inputs' setup arcs, 8 of them at each corner over 5 ps (-73.4 to -283.8 ps at SS).

The view writer reads an output's delay table at the outside load as if it were the whole load of the last driver, so the engine's own wire from that driver to the pin is missing. On the layout of signoff-03, read at the driver's whole load instead (26.6 fF for ``ray_out_data[64]``), the view gave the timer's figure within 0.3 ps at SS. The error grows with that wire. On the layout of signoff-06, where 17 chain ports had lost their port buffer to timing-driven global placement and hung on drivers up to 100 um away, it reached -55.8 ps; with the buffers given back (runs/cts-04) it was at most -8.9 ps on signoff-08, at buffers 7 to 13 um from their pins at the ends of the keep-outs under the bank columns. The two rows along the core edge are now open to the port buffers, which stand within 3.2 um of their pins, and the error is at most -1.43 ps (runs/port-04). Placing the port registers at their pins was tried and not kept (runs/port-02).

Abutment check
~~~~~~~~~~~~~~

``make pair`` builds ``vega_pair`` from the RTL with both engines as black boxes, by their abstract and views, and streams a GDS that holds the engine's own GDS twice. The die is 550.80 x 224.64 um:

- ``u_south`` stands at (21.60, 6.48) and ``u_north`` on top of it at (21.60, 112.32), both R0, so every south pin of ``u_north`` lies on its north partner of ``u_south``. The 137 chain nets therefore get no routing. Each gets one M5 segment within its two pins, so that extraction annotates it.
- A strip of 6.48 um north and south holds the buffers of the north and south ports, and each port stands at the x of its engine pin. The west channel of 21.60 um holds the buffers of the west pins and the clock spine.
- Each shared west pin (``clk``, ``ring_clk``, resets, ``scan_en``, ``test_mode``) stands midway between the two engine pins it feeds. The tree builder puts one leaf buffer in front of each engine pin.
- The pair's M9 straps stand on the x of the engines' straps, VSS first, 50 um apart. pdngen stops them 2 um short of the engines, so a hook carries each strap on to the engine's edge. The straps of ``u_north`` and ``u_south`` meet end to end at the seam, and the grid check finds both nets connected.

The router left no violation. ``make pair-flat-timing`` times the seam and the pair's ports at SS and FF twice, with the views and flat, that is with both engines' final netlists and parasitics under ``u_north`` and ``u_south`` (engine of runs/signoff-09, pair of runs/pair-08):

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS views
     - SS flat
     - FF views
     - FF flat
   * - Setup, ``ray_out`` of ``u_north`` into ``u_south``
     - +83.0
     - +83.4
     - +356.2
     - +356.4
   * - Hold, ``ray_out`` of ``u_north`` into ``u_south``
     - +202.0
     - +202.1
     - +89.4
     - +89.6
   * - Setup, ``ray_in_ready`` of ``u_south`` into ``u_north``
     - +77.9
     - +78.4
     - +345.3
     - +345.5
   * - Hold, ``ray_in_ready`` of ``u_south`` into ``u_north``
     - +203.1
     - +203.3
     - +95.8
     - +96.1
   * - Setup, ``res_out`` of ``u_south`` into ``u_north``
     - +225.1
     - +225.6
     - +446.6
     - +446.8
   * - Hold, ``res_out`` of ``u_south`` into ``u_north``
     - +175.5
     - +175.7
     - +70.3
     - +70.5

Both seam paths meet setup and hold at SS and FF, with the views and flat. On pair-03 they missed setup at SS by 11.3 ps (data) and 23.8 ps (ready), although each engine met its own 35% port budgets (review row E14). The data path then ran into ``u_south``'s slot gate, whose clock arrives about 190 ps before the registers', and the ready path started at ``u_south``'s port reset synchronizer about 270 um from ``ray_in_ready``. The slot gates are now enabled by ``ray_in_ready`` and the write pointer, so ``ray_in_valid`` reaches only registers, and the ready pins stand beside ``ray_in_valid`` at the west end of the ray group. Views and flat agree within 0.5 ps on every seam path. On the layout of signoff-06 the data setup differed by 7.5 ps at SS, because its worst bits (``ray_out_data[62]`` and ``[78]``) had lost their port buffer to timing-driven global placement and the views read their clock-to-output without the engine's own wire; the flow now gives those ports their buffers back (runs/cts-04). Hold across the seam keeps at least 70 ps at FF, which bounds how far a neighbour's ``clk`` may arrive before its partner's; setup keeps 77.9 ps at SS with the views (38.7 ps on the engine of signoff-08, before the chain outputs were made SLVT).

Port budgets of the pair
~~~~~~~~~~~~~~~~~~~~~~~~

Every port of the pair is a port of one of its engines, and it keeps that engine's budget, counted from the mean clock arrival at the engine's registers as in the engine's own constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Engine
     - Clock
     - Budget in func
     - Budget in shift
   * - ``ray_in_*``, ``res_out_*``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``u_north``
     - ``clk``
     - 248.15 ps (35% of 709 ps)
     - 1.4 ns (35% of 4 ns)
   * - ``ray_out_*``, ``res_in_*``, ``scan_in[30:16]``, ``scan_out[30:16]``
     - ``u_south``
     - ``clk``
     - 248.15 ps
     - 1.4 ns
   * - ``ring_in_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``u_north``
     - ``ring_clk``
     - 1.6 ns
     - 1.6 ns
   * - ``ring_out_*``, ``scan_in[31]``, ``scan_out[31]``
     - ``u_south``
     - ``ring_clk``
     - 1.6 ns
     - 1.6 ns

The scan chains on ``ring_clk`` take the ring budget in the constraints, as in the engine's own, and the engine's window of 35% of the ``ring_clk`` period (1.4 ns) in the sign-off configuration.

The views hide the engines' registers, so the pair's timer cannot take their mean. Each delay therefore counts from the clock at the engine's own pin (``-reference_pin`` on the leaf buffer in front of it, since the array feeds every engine's clock with matched latency) plus the engine's mean arrival L from that pin, which ``make views`` writes beside each view (``vega_sqs_CORNER.arrival``, engine of runs/signoff-09):

.. list-table::
   :header-rows: 1

   * - L (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 319.9
     - 249.1
     - 211.4
   * - ``ring_clk``
     - 82.9
     - 68.0
     - 60.2

With the budget B, an input has ``-max`` L + B and ``-min`` L, and an output has ``-max`` B - L and ``-min`` -L, each at the corner's own L. Sign-off times one corner in each session and names it, and ``make pair-flat-timing`` names it in ``VEGA_PAIR_CORNER``. Without a corner each delay takes its worst over the three corners.

Chain ports
^^^^^^^^^^^

Outside the pair the chain ports meet another engine, whose views (``build/flow/views/vega_sqs_{ss,tt,ff}.lib``) give each bit a figure of its own:

- An input of the pair is driven by the neighbour's output register. The view's clock-to-output of the neighbour's pin of the opposite name (``ray_out_data`` for ``ray_in_data``, ``ray_in_ready`` for ``ray_out_ready``) gives ``-max`` by its late arc and ``-min`` by its early arc, at a load of the output's own port wire (the table's first index) and the partner pin.
- An output of the pair feeds the neighbour's input register. The view's setup of that input gives ``-max`` and minus its hold gives ``-min``, at data slews up to the transition of the output that drives it at the seam.
- Every engine of the array has the same layout, so each bit meets the same bit of the neighbour and takes that bit's figure, the worst over clock slews at the engine's ``clk`` pin from 0 to 80 ps. Sign-off's clocks check holds the clock-pin slew to 60 ps at TT. With the worst over each bus, a port combined the neighbour's slowest bit with its own tightest one and missed by 38.7 ps where the seam itself passed.

Each chain port takes the stricter of the neighbour's figure and the budget, so the pair is no easier than the specification or than the real neighbour. For an input ``-max`` is max(view, L + B) and ``-min`` is min(view, L). For an output ``-max`` is max(view, B - L) and ``-min`` is min(view, -L). The neighbour binds only at SS in func, on 58 of the 128 input maxima and 43 of the 128 output maxima, and on one input maximum at TT. Everywhere else the budget binds, and every minimum is the budget's.

Sign-off windows
^^^^^^^^^^^^^^^^

The locked limits give the pair no port window. The project's windows in ``signoff/vega_pair.toml`` give every port its engine's budget from the engine's clock pin, and sign-off's sdc check asks each ``-min`` to be at most the window's first figure and each ``-max`` at least its second. Through the views the check finds no register either, so it reads each delay as written against its reference pin, and it does so at SS, TT and FF against one window a mode. A window taken at SS alone fails at TT (on the views of signoff-08 the inputs on ``clk`` read [0.2498, 0.498] ns against [0.3213, 0.56945] ns). Each window therefore holds at all three corners. An input's window is [L at SS, L at FF + B] and an output's [-L at FF, B - L at SS]:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input window (ns)
     - Output window (ns)
   * - ``ray_*``, ``res_*``, scan ports on ``clk``
     - func
     - [0.3199, 0.45955]
     - [-0.2114, -0.07175]
   * - ``ray_*``, ``res_*``, scan ports on ``clk``
     - shift
     - [0.3199, 1.6114]
     - [-0.2114, 1.0801]
   * - ``ring_in_*``, ``ring_out_*``
     - both
     - [0.0829, 1.6602]
     - [-0.0602, 1.5171]
   * - scan ports on ``ring_clk``
     - both
     - [0.0829, 1.4602]
     - [-0.0602, 1.3171]

The windows keep sign-off's own reference, the mean clock arrival at the registers, which through the views are the engines' clock pins; the lock check refuses a project file that sets ``against`` (the first whole run of pair-08 failed it with windows given against the pin). Against the mean the check also asks every output's ``-max`` to be above 0, while B - L is -71.75 ps on ``clk`` at SS and -0.95 ps at TT in func. The constraints therefore hold such an output's ``-max`` to 1 ps, which is stricter than the budget by up to 72.75 ps, and the output window's second figure stays B - L. Both modes pass the check at the three corners with no pending row. A window counted from the clock port fails, for example [0, 0.24815] ns for the scan ports in func (views of signoff-08)::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 27 more: [0.3213, 0.5695] ns against the pin edge at SS (min at most 0, max at least 0.24815)

``scripts/chain_budgets.py`` generates the chain delays and L for the constraints and the windows for the configuration from the views, and ``make pair-chain-delays-write`` writes both blocks. ``make pair-chain-delays`` fails when either no longer holds the figures of the current views, and ``make pair-chain-delays-test`` shows it failing on a moved chain delay, a moved L and a moved window.

The layout flow keeps 35% of the core period from the clock port on the chain ports. With the neighbour's figures the flow's repair moved the port buffers, and the tree builder then put 27 ps between the two engines' ``clk`` pins, which broke the ready path across the seam. The flow counts the scan and ring ports as sign-off does, since their figures do not depend on the neighbour.

Slack at the ports
^^^^^^^^^^^^^^^^^^

Worst slack of the pair's own ports, with the views and flat, from ``make pair-flat-timing`` on the pair built without ring hold buffers (ps, engine of runs/signoff-09, pair of runs/pair-08):

.. list-table::
   :header-rows: 1

   * - Check
     - SS views
     - SS flat
     - FF views
     - FF flat
   * - Setup into the chain outputs
     - +33.5
     - +33.9
     - +241.3
     - +241.3
   * - Hold at the chain outputs
     - +101.7
     - +102.0
     - +47.5
     - +47.9
   * - Setup from the chain inputs
     - +24.9
     - +24.9
     - +208.6
     - +208.7
   * - Hold from the chain inputs
     - +91.3
     - +91.3
     - +37.4
     - +37.4
   * - Hold from the ring inputs
     - +131.8
     - +131.3
     - +58.1
     - +57.3
   * - Hold from the scan inputs on ``clk``
     - +111.9
     - +111.8
     - +44.4
     - +44.3
   * - Hold at the scan outputs on ``clk``
     - +109.6
     - +109.9
     - +48.5
     - +48.8

The least setup at SS is 24.9 ps, from ``ray_out_ready`` into ``u_south``'s output register, where the neighbour's clock-to-output binds. On the engine of signoff-08 it was 10.9 ps at ``ray_out_data[78]``, and a first build of the new layout missed 11.1 ps at ``ray_out_valid`` (runs/port-04): the engine's own budget left that path 130 ps, so its cells had stayed LVT and RVT, while the neighbour's input needs more than its own 35%. The ECO now puts the cells on the latest path to every chain output in SLVT. The budget makes the outputs' hold and the FF setup harder than the neighbour alone did (output hold at FF was +88.7 ps and output setup at FF +301.3 ps with the neighbour's figures, engine of signoff-08). Views and flat agree within 1.7 ps on every path that the comparison reports, the ring ports included, which before read 79 to 143 ps apart while the ring ports counted from the mean over the flat ring registers.

The views' model of the mean arrival stands behind every window, so ``make pair-flat-timing`` compares it with the mean over the flat registers and fails where the two differ by more than 5 ps, the tolerance to which the views' arcs are held against the engine's own timing. ``make pair-flat-timing-test`` shows the comparison failing with the modelled mean of ``clk`` at SS put 6 ps off. The model is early because the engine's insertion grows a little with the slew at its pin (engine of signoff-09, pair of pair-08):

.. list-table::
   :header-rows: 1

   * - Mean arrival (ps)
     - Views
     - Flat
     - Difference
   * - ``clk`` at SS
     - 363.8
     - 367.1
     - 3.3
   * - ``ring_clk`` at SS
     - 162.1
     - 162.6
     - 0.5
   * - ``clk`` at FF
     - 236.6
     - 238.2
     - 1.6
   * - ``ring_clk`` at FF
     - 103.5
     - 102.7
     - -0.8

Ring inputs without hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Counted from the ``ring_clk`` port with a minimum of 0, the ring inputs missed hold by 9.9 ps at SS and 31.7 ps at FF, and the scan inputs on ``ring_clk`` by 13.9 ps at FF, because the engines' pins sit one spine buffer after the port. Six BUFx2 in the channel on each of these inputs left +36.0 ps at FF. Counted from the engines' ``ring_clk`` pins plus L, the inputs hold data well past the pins, so the buffers are gone:

.. list-table::
   :header-rows: 1

   * - Worst hold at FF (ps)
     - ``ring_in_*``
     - ``scan_in[15]``, ``scan_in[31]``
   * - Clock port, six buffers (engine of runs/signoff-08)
     - +36.0
     - not recorded
   * - Engine pins plus L, six buffers
     - +115.0
     - +122.5
   * - Engine pins plus L, no buffers
     - +60.1
     - +64.3

The last two rows come from sign-off's timing sessions in func, the buffered one on the pair as built before the buffers were taken out and the other on the pair rebuilt without them. Shift gives the same figures.

Supply feed of the pair
~~~~~~~~~~~~~~~~~~~~~~~

The array feeds each engine through its own M9 straps under its bumps, and we feed the pair the same way. The pair's M9 straps run from die edge to die edge, over each engine on the engine's own strap, so that sign-off can take feed points at the engines' pad footprints. That metal is drawn twice in the merged GDS and adds none. ``scripts/power_sources.py`` writes ``signoff/vega_pair.power.toml`` from the routed DEF with ``--over vega_sqs``: two 16 um pads on each strap of each engine, at the engine's own footprints.

The figure stays above the level's 0.5%, and the pair's grid is not the cause. Sign-off's solver draws each engine's whole power (126.8 mW from the engine's own run, runs/signoff-09) at one node, tied to the middle and both ends of every M9 strap of the engine. Fed at the footprints, each strap carries its share over about 17 um of the engine's own M9 to that node, which then reads 2.30% on VDD and 2.09% on VSS. The clock spine's leaf buffers in the channel read the worst, 2.66% on VDD and 2.48% on VSS on runs/pair-08 (2.67% and 2.49% on pair-07), because the strips tie the channel to the ends of the engines' straps. Sign-off 1.6d draws the engines the same way (runs/pair-04 to pair-08). The engine's own sign-off judges its drop with its real cells.

We check the pair's grid ourselves with ``make pair-ir`` (``scripts/pair_ir.py``, runs/pair-ir-01 and pair-08). ``make signoff`` runs it after the pair's whole run, on that run's watts, and the test command runs it on the watts of ``runs/pair-08-loads.tsv``. It solves the special wiring of VDD and VSS in the finished DEF, rails, straps and via stacks included, with the kit's resistances (``setRC.tcl`` for M1 to M7 and the vias, and M7's 0.401 ohm/sq for M8 and M9, as sign-off takes them), fed at the same pad points. Each engine draws the power of its own run along its M9 pins in proportion to their length, and each logic cell of the pair draws what sign-off drew for it in the pair's whole run. Drawn that way, each strap carries its current over the 19.92 um beyond its pads, and the strap ends read 0.98% on VDD and 0.90% on VSS from the engines' own current (1.35% and 1.28% at the leaf buffer of ``clk``, whose channel hangs on them).

The engine's own run is fed at the same footprints and counts that drop, so the check judges the pair's grid with the metal on the engines' pins taken as ideal: 0.360% on VDD and 0.374% on VSS at the leaf buffer of ``clk`` against 0.5% on pair-08 (0.369% and 0.383% on pair-07). Four fifths of it lie in the 3.3 um of rail between the channel's last M5 strap and the leaf buffers at the channel's east edge, so an M5 pair there is the first change if margin is needed. With sign-off's one-node draw the same solver gives sign-off's 2.67% and 2.49%. The check is static, takes each pad as its 16 um footprint (sign-off's source squares hold up to 1 um more of the strap) and leaves the engines' inner grid to their own run. Without a whole run it takes the watts of ``runs/pair-08-loads.tsv``, which must name the same instances as the pair it checks.

The pair's whole run on the engine of runs/signoff-09 (runs/pair-08) passes setup and hold in both modes at every corner, the sdc check on the windows of section "Port budgets of the pair", DRC on the 258 windows its deck drew, the level check, LVS, the electrical check and its bench's mutants, and stays open on IR alone, a 'tool:' row of signoff/pending. The release run of 1.1 (runs/release-03) gave the same verdict, and ``make pair-ir`` passed on its watts.

Hand-off folder
---------------

``make handoff`` collects in ``build/handoff`` what the array's owner places and times the engine from. It is built from committed files and the finished layout alone, rebuilt only when the content of its inputs changes, and never committed. ``SHA256SUMS`` lists every file with its checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``vega_sqs.gds``
     - GDS of the finished layout, with the SRAMs as empty cells
   * - ``vega_sqs.lef``
     - LEF abstract
   * - ``vega_sqs.v``
     - Final netlist without tap, fill and decap cells, the same file that ``make netlist`` writes for the equivalence check
   * - ``vega_sqs_ss.lib``, ``vega_sqs_tt.lib``, ``vega_sqs_ff.lib``
     - Liberty views
   * - ``vega_sqs_ss.arrival``, ``vega_sqs_tt.arrival``, ``vega_sqs_ff.arrival``
     - Mean clock arrival at the registers of ``clk`` and ``ring_clk`` from their pins (ps), from which the engine's port budgets count, written with each view
   * - ``vega_sqs_ss.bounds``, ``vega_sqs_tt.bounds``, ``vega_sqs_ff.bounds``
     - The engine's share and figure (ps) of ``rst_n``, ``ring_rst_n`` and ``scan_en``, with the register at the end of each longest path, written with each view
   * - ``vega_sqs_ss.spef``, ``vega_sqs_tt.spef``, ``vega_sqs_ff.spef``
     - Extracted parasitics, one extraction for each corner
   * - ``vega_sqs_func.sdc``, ``vega_sqs_shift.sdc``
     - Constraints of each mode, resolved
   * - ``pin_order.txt``
     - Pin order of the flow
   * - ``layout_note.rst``
     - The layout note below

ASAP7 has one set of RC rules, so every net has the same total capacitance in the three SPEF files. The extractor still splits some nets differently with the TT or FF libraries loaded (45 and 55 of 150,714 on the layout of signoff-08), so each corner's file comes from an extraction of its own. The SS file is the one the views are written from.

The constraints of each mode are written by the router's timer after it has read the committed SDC in that mode on the finished layout. Each port budget is tied to its reference register as chosen on the SS extraction, so the files need neither the mode variable nor the sign-off helpers. Read alone with the SS libraries and SPEF, they gave the same worst slack as the committed SDC on the layout of signoff-08 (+10.3 ps setup and +20.4 ps hold in func, +1777.4 ps and +20.4 ps in shift). On the layout of signoff-09 the session that writes them reads +0.4 ps and +22.7 ps in func, +1733.1 ps and +22.7 ps in shift; the files were not read alone again. Both carry the input driving cell of the engine's own sign-off.

.. include:: layout_note.rst
