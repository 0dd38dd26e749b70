Integration notes
=================

These notes are for the owner of the array, who places 32 copies of the engine in two chains of 16. The pins, words and registers are specified in the interface page.

Placing the chain
-----------------

- Engines stack north to south. Each south pin sits at the x of its north partner (the pin order is kept in ``flow/pin_order.txt``), so the south pins of engine k touch the north pins of engine k + 1 without routing.
- Clock, reset and scan pins are on the west edge and are fed from the chip's clock spine. ``clk`` and ``ring_clk`` of all engines of a chain come from the spine with matched latency, because the chain ports are timed as abutted registers with 35% of the period on each side.
- VDD and VSS are M9 straps that run the full height of the macro, so abutted engines join their straps end to end. The array's supply bumps land on those straps.
- The array has its own share of the static IR drop (0.5%); the engine keeps 2.5%.

Setting up a chain
------------------

#. Assert ``rst_n`` and ``ring_rst_n`` of every engine of the chain for at least 4 cycles of their clocks, then release them.
#. Over the ring, set CONFIG.TAIL in the last engine (hop count 15 from engine 0), and ORIGIN in every engine.
#. Write the view table, usually by broadcast: the four VIEW_DATA registers and VIEW_COMMIT for each entry, with 640 idle ring cycles after each broadcast commit. Set SUBSET.
#. Load every engine's tile and denominators with load words (hop count = engine number), then EXPONENT. A tile load also clears the engine's gradient banks, so a tile must be loaded after every core reset.

Host rules
----------

- Keep one addressed ring packet outstanding, and wait for its answer at the chain's end before the next. Broadcast writes are not answered; leave 32 idle ring cycles after them. A packet that an engine drops is never answered, so the host needs a time-out.
- Send a subset's descriptors with view slots below SUBSET.VIEWS, then the end-of-rays marker with the subset's ray count N. Every later word waits at the north pins of engine 0 until that engine's update has ended.
- The tail consumes descriptors and returns one residual word for each, north along the chain to engine 0's ``res_out`` pins. The marker and unload words leave the tail's south pins, an unload with hop count 31 (answered) or 30 (refused because its engine was busy). Load words never leave the tail.
- Unload words are executed only in IDLE, so unload a tile after its engine's update.

Errors and recovery
-------------------

Each engine sets a sticky bit of ERROR for a timeout, a load word that ran past the tail, a tail descriptor whose bin lies outside its view, and a load or unload that arrived outside IDLE. A core reset of one engine alone loses the words inside it, and the subset in flight ends with an undefined result in every engine. The neighbours' ports stall at a clock edge, so no other engine needs a reset. Recovery follows the interface page, section "Resets": a marker with N = 0, all engines back in IDLE, the reset engine set up again, SUBSET written in every engine, every tile and its denominators loaded again from the host's copy, ERROR cleared, and the interrupted subset sent again. At the south end of a chain the return path must accept every word (``ray_out_ready`` held high), since a tail that was reset forwards descriptors until CONFIG.TAIL is written again, and the last engine's ``res_in_valid`` is tied low. Do not assert one engine's core reset while an addressed ring request to it is outstanding: the core may perform the request again after its reset and rewrite the answer while the ring side captures it (design review row E10).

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

The engine is handed over as a LEF abstract and one Liberty view for each of SS, TT and FF, written from the routed layout by ``make views STAGE=finish`` (``STAGE=eco`` serves as well). The figures below are from the finished layout of the flow of commit 5a4b9d0, with the view and pair scripts of commit c52b4c7. The views and the pair were built again on the final engine (layout of commit f8ade43), and runs/pair-02 gives the seam on it: the ready path meets (+2.7 ps flat at SS), the slew at the seam holds, and the data path from ``u_north``'s output registers into ``u_south`` misses by 8.5 ps flat at SS.

- Parasitics are extracted once. The same run writes the final netlist and the abstract, which blocks M1 to M9 over the whole outline and keeps the signal pins and the VDD and VSS straps on M9 as pins.
- Each view is written by a run that loads only its own corner's libraries. With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the level above.
- The constraints are the engine's own with ``scan_en`` and ``test_mode`` free, so one view serves func and shift. ``VEGA_SDC_VIEWS`` leaves out the input driving cell, whose delay the view writer would otherwise add to every arc from the clock pin. With the router's present version an SS view written with the driving cell is the same file as one written without it, so the setting now only guards against a change of the writer.
- The views carry the engine's clock insertion inside their arcs and as clock tree paths, so the level above balances only its own spine.

``make views`` checks the views against the layout and the RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Clock-to-output, ``clk`` to ``ray_out_data[0]``, least slew and load
     - 486.9 ps
     - 364.0 ps
     - 296.5 ps
   * - Engine insertion delay of ``clk`` in the view, shortest to longest
     - 300 to 358 ps
     - 233 to 278 ps
     - 196 to 238 ps
   * - Worst setup and hold slack of the run
     - -0.8, +12.8 ps
     - +129.2, +9.3 ps
     - +193.8, +2.4 ps

The abstract is 529.20 x 105.84 um, equal to the die, and has 312 signal pins, equal to the RTL's 312 ports, besides VDD and VSS.

Views against the engine's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` also compares every setup, hold and clock-to-output arc of each view with the router's timer on the same routed layout and SPEF, at the same corner and with only that corner loaded; ``make signoff`` runs the comparison after the pair's run. Both sides are read at the slew and load of the engine's constraints, 0 ps at every input and 4 fF at every output. Clock uncertainty is left out on both sides, because the level above applies its own. The view's clock-to-output arcs carry no derate, since the level above derates the engine as a cell, while its setup and hold arcs carry the engine's 5%, and the timer is set up the same way for each kind. An arc fails where the two differ by more than 5 ps or where one side lacks it. ``make views-test`` shows the comparison failing on an SS view written by a run that read the FF libraries after the SS ones (1,178 of 1,236 arcs fail) and on a view with one table row cut.

On the layout of signoff-03, built in a checkout of commit 7c71ff3, the comparison fails at every corner. Differences are the view less the timer, so a negative one is a view that is optimistic:

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - TT
     - FF
   * - All 1,236 arcs, failing
     - 67
     - 41
     - 40
   * - Worst of all
     - -298.5 ps, setup of ``test_mode`` rising against ``clk``
     - -237.3 ps, setup of ``test_mode`` rising against ``clk``
     - -201.9 ps, setup of ``rst_n`` falling against ``clk``
   * - Setup of the 4 bounded inputs, 12 arcs
     - 12 fail, -70.0 to -298.5 ps
     - 12 fail
     - 12 fail
   * - Clock-to-output, 612 arcs
     - 55 fail on 16 ports, worst -84.6 ps at ``ray_out_data[64]``
     - 29 fail on 8 ports, worst -75.0 ps at ``ray_out_data[64]``
     - 28 fail on 7 ports, worst -70.1 ps at ``ray_out_data[64]``
   * - Setup and hold of the clocked inputs, 612 arcs
     - none fail, within 0.1 ps
     - none fail, within 0.1 ps
     - none fail, within 0.1 ps

There are two causes, and both make the views optimistic:

- ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` have no input delay. The engine bounds them with ``set_max_delay -ignore_clock_latency``, which counts the whole path from the pin. The view writer turns each bound into a setup arc against the clock and subtracts the clock insertion at the capturing register, which is about 300 ps for ``clk`` and 70 ps for ``ring_clk`` at SS. The owner should time these pins by their own bounds and not by the views.
- The view writer reads an output's delay table at the outside load as if it were the whole load of the last driver, so the engine's own wire from that driver to the pin is missing. Read at the driver's whole load instead (26.6 fF for ``ray_out_data[64]`` and 9.9 fF for ``ray_out_data[71]``), the view gives the timer's figure within 0.3 ps at SS. The ports that fail are chain outputs whose last driver stands away from the pin. The error grows with that wire, from 7 ps at 6 fF (``ray_out_data[26]``) to 85 ps at 27 fF.

Abutment check
~~~~~~~~~~~~~~

``make pair`` builds ``vega_pair`` from the RTL with both engines as black boxes, by their abstract and views, and streams a GDS that holds the engine's own GDS twice. The die is 550.80 x 224.64 um:

- ``u_south`` stands at (21.60, 6.48) and ``u_north`` on top of it at (21.60, 112.32), both R0, so every south pin of ``u_north`` lies on its north partner of ``u_south``. The 137 chain nets therefore get no routing. Each gets one M5 segment within its two pins, so that extraction annotates it.
- A strip of 6.48 um north and south holds the buffers of the north and south ports, and each port stands at the x of its engine pin. The west channel of 21.60 um holds the buffers of the west pins and the clock spine.
- Each shared west pin (``clk``, ``ring_clk``, resets, ``scan_en``, ``test_mode``) stands midway between the two engine pins it feeds. The tree builder puts one leaf buffer in front of each engine pin.
- The pair's M9 straps stand on the x of the engines' straps, VSS first, 50 um apart. pdngen stops them 2 um short of the engines, so a hook carries each strap on to the engine's edge. The straps of ``u_north`` and ``u_south`` meet end to end at the seam, and the grid check finds both nets connected.

The router left no violation. The seam and the ports were timed twice at SS and FF by ``make pair-flat-timing``, with the views and flat, that is with both engines' final netlists and parasitics under ``u_north`` and ``u_south``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS views
     - SS flat
     - FF views
     - FF flat
   * - Insertion delay to both ``clk`` pins, early and late
     - 42.9, 50.7 ps
     - 41.2, 48.6 ps
     - 25.0, 29.2 ps
     - 23.2, 27.0 ps
   * - Setup, ``ray_out`` of ``u_north`` into ``u_south``
     - -4.4 ps
     - -3.3 ps
     - +300.3 ps
     - +300.5 ps
   * - Hold, ``ray_out`` of ``u_north`` into ``u_south``
     - +213.3 ps
     - +210.9 ps
     - +97.2 ps
     - +94.5 ps
   * - Setup, ``ray_in_ready`` of ``u_south`` into ``u_north``
     - -79.6 ps
     - -80.1 ps
     - +240.3 ps
     - +239.5 ps
   * - Setup, ``res_out`` of ``u_south`` into ``u_north``
     - +176.9 ps
     - +177.2 ps
     - +419.1 ps
     - +419.1 ps
   * - Hold, ``res_out`` of ``u_south`` into ``u_north``
     - +202.0 ps
     - +202.1 ps
     - +77.5 ps
     - +77.7 ps
   * - Setup, pair outputs
     - -350.4 ps
     - +14.6 ps
     - -39.9 ps
     - +184.5 ps
   * - Hold, pair inputs
     - -275.2 ps
     - +59.5 ps
     - -200.2 ps
     - +21.2 ps

Across the seam the views and flat timing agree within 3.5 ps. On ``ray_out`` the views read hold 2.4 to 2.7 ps better than flat, so the engine should keep that much hold margin at its ports. At the pair's own ports they do not agree. The pair has no register of its own, so with the views its port budgets count from the clock pin, and the engines' 300 to 358 ps of insertion falls inside them. Flat timing counts them from the mean arrival at the engines' registers, as the engine does. The views also hide the bound on ``rst_n`` across the seam, which misses by 285.2 ps at SS in flat timing, because the view writer leaves out exceptions and its setup arcs hold the engine's insertion.

The check shows these misses. The first, second and last are open in sign-off's list, and the third is seen in flat timing only:

- ``ray_in_ready`` of the south engine into the output registers of the north engine misses setup by 80 ps at SS. Each engine's half meets its own port budget, but the two halves together, with 65 ps between the clock arrivals of the two port registers, are longer than the period.
- ``ray_out_valid`` into the south engine's input gate misses by 3.3 ps at SS.
- The north inputs miss by 19.4 ps at SS in flat timing. The port buffer adds 23 ps ahead of the engine's own hold buffers, and the input register is clocked 58 ps before the mean.
- On 20 chain nets the slew reaches 467 ps at SS against the engine's input limit of 246 ps. Both engines' port wires of such a bit are long (20 fF at ``ray_out_data[71]``), and abutted they hang in series on one output buffer.

Chain ports of the pair
~~~~~~~~~~~~~~~~~~~~~~~

Outside the pair the chain ports meet another engine, so we constrain them from the engine's own views (``build/flow/views/vega_sqs_{ss,tt,ff}.lib``) rather than with a port budget:

- An input of the pair is driven by the neighbour's output register. Its input delay is the view's clock-to-output of the neighbour's pin of the opposite name (``ray_out_data`` for ``ray_in_data``, ``ray_in_ready`` for ``ray_out_ready``). The late arc gives ``-max`` and the early arc ``-min``, at a load of the output's own port wire (the table's first index) and the partner pin.
- An output of the pair feeds the neighbour's input register. Its output delay is the view's setup of that input (``-max``) and minus its hold (``-min``), at data slews up to the transition of the output that drives it at the seam.
- Each figure is the worst over the bits of a bus and over clock slews at the engine's ``clk`` pin from 0 to 80 ps. Sign-off's clocks check holds the clock-pin slew to 60 ps at TT.
- The delays count from the clock at the engine's own ``clk`` pin (``-reference_pin`` on the leaf buffer in front of it), because the array feeds every engine's clock with matched latency. The views already hold the engine's insertion delay in their arcs.

Sign-off times one corner in each session and names it, so the constraints take that corner's figures. ``make pair-flat-timing`` names the corner in ``VEGA_PAIR_CORNER``. Without a corner the worst over the three corners applies, which is at least as hard as each corner's own figure. The layout flow and shift mode keep 35% of the period from the mean arrival: with the views' figures the flow's repair moved the port buffers, and the tree builder then put 27 ps between the two engines' ``clk`` pins, which broke the ready path across the seam. ``scripts/chain_budgets.py`` prints the figures from the views, and with ``--check`` fails when the constraints no longer hold them.

Worst slack of the pair's own chain ports, before (port budgets of 35%, runs/pair-02) and after, with the views and flat (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - SS views
     - SS flat
     - TT views
     - TT flat
     - FF views
     - FF flat
   * - Setup into the outputs, before
     - -313.3
     - +43.8
     - -115.0
     - +152.8
     - -11.2
     - +219.8
   * - Setup into the outputs, after
     - -33.8
     - -33.5
     - +170.5
     - +170.6
     - +278.1
     - +278.2
   * - Setup from the inputs, before
     - +422.2
     - +17.8
     - +441.2
     - +129.9
     - +458.1
     - +197.9
   * - Setup from the inputs, after
     - -26.0
     - -25.9
     - +192.4
     - +192.5
     - +297.4
     - +297.4
   * - Hold from the inputs, before
     - -294.3
     - +45.3
     - -229.0
     - +38.6
     - -201.0
     - +25.1
   * - Hold from the inputs, after
     - +190.0
     - +182.8
     - +132.8
     - +132.8
     - +90.5
     - +90.5

The views and flat timing now agree within 7.2 ps at the pair's ports. Hold passes at every corner. At SS four setup paths miss: ``ray_in_ready`` into the neighbour's ``ray_out_ready`` by 33.5 ps, ``ray_in_data[55]`` into ``u_north`` by 25.9 ps, ``ray_out_data[54]`` by 11.0 ps and ``ray_out_ready`` into ``u_south`` by 6.0 ps, flat. They are engine-to-engine paths like the seam's, with the pair's port buffers added and the worst bit of each bus.

Supply feed of the pair
~~~~~~~~~~~~~~~~~~~~~~~

The array feeds each engine through its own M9 straps under its bumps, and we feed the pair the same way. The pair's M9 straps run from die edge to die edge, over each engine on the engine's own strap, so that sign-off can take feed points at the engines' pad footprints. That metal is drawn twice in the merged GDS and adds none. ``scripts/power_sources.py`` writes ``signoff/vega_pair.power.toml`` from the routed DEF with ``--over vega_sqs``: two 16 um pads on each strap of each engine, at the engine's own footprints.

The figure stays above the level's 0.5%, and the pair's grid is not the cause. Sign-off's solver draws each engine's whole power (126.4 mW from the engine's own run) at one node, tied to the middle and both ends of every M9 strap of the engine. Fed at the footprints, each strap carries about 5 mA over 17 um of the engine's own M9 to that node, which then reads 2.89% on VDD and 2.62% on VSS. The clock spine's leaf buffers in the channel read the worst, 3.28% on VDD and 3.05% on VSS, because the strips tie the channel to the ends of the engines' straps. The engine's own sign-off judges its drop with its real cells.

The pair's sign-off passes its function, logic and layout groups, the grid included, apart from the IR drop above, the mutant score of its bench and the level check, which waits for a whole run of the engine on the same GDS. Its DRC and LVS have not been run, because they need more memory than one process may take here.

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
   * - ``vega_sqs_ss.spef``, ``vega_sqs_tt.spef``, ``vega_sqs_ff.spef``
     - Extracted parasitics, one extraction for each corner
   * - ``vega_sqs_func.sdc``, ``vega_sqs_shift.sdc``
     - Constraints of each mode, resolved
   * - ``pin_order.txt``
     - Pin order of the flow
   * - ``layout_note.rst``
     - The layout note below

ASAP7 has one set of RC rules, so every net has the same total capacitance in the three SPEF files. The extractor still splits 45 of the 150,714 nets differently with the TT libraries loaded, and 55 with the FF ones, so each corner's file comes from an extraction of its own. The SS file is the one the views are written from.

The constraints of each mode are written by the router's timer after it has read the committed SDC in that mode on the finished layout. Each port budget is tied to its reference register as chosen on the SS extraction, so the files need neither the mode variable nor the sign-off helpers. Read alone with the SS libraries and SPEF, they give the same worst slack as the committed SDC: +9.9 ps setup and +23.0 ps hold in func, +1667.2 ps and +23.0 ps in shift. Both carry the input driving cell of the engine's own sign-off.

.. include:: layout_note.rst
