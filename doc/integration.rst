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

Each engine sets a sticky bit of ERROR for a timeout, a load word that ran past the tail, a tail descriptor whose bin lies outside its view, and a load or unload that arrived outside IDLE. A core reset of one engine alone loses the words inside it, including residuals passing through, and the other engines then stop on their TIMEOUT. Recovery is a reset of the whole chain, followed by the set-up above, tile loads included.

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

The Liberty views at SS, TT and FF, the LEF abstract and the two-engine abutment check are not built yet. Until they are, these notes and the pin order are the only integration data of the macro.
