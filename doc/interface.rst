Vega-SQS interface
==================

This page specifies what is seen at the pins and through the register ring of one Vega-SQS engine. It is the reference for the testbench and for chain integration. Arithmetic is defined in the specification, section "Number formats and arithmetic", and the memory layouts in its section "Memories".

Engines are abutted north to south. Engine 0 is the northmost, and its north pins face the host. The engine whose CONFIG.TAIL bit is set is the chain's tail, and its south pins face the host's return path.

Ports
-----

All chain ports are registered directly at the pins. All inputs are sampled and all outputs change on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``ray_in_valid``
     - in
     - north
     - clk
     - 35% of the period
     - a word is offered
   * - ``ray_in_kind[1:0]``
     - in
     - north
     - clk
     - 35%
     - word kind
   * - ``ray_in_data[79:0]``
     - in
     - north
     - clk
     - 35%
     - word contents
   * - ``ray_in_ready``
     - out
     - north
     - clk
     - 35%
     - the engine accepts a word in this cycle
   * - ``ray_out_valid``
     - out
     - south
     - clk
     - 35%
     - a word is offered
   * - ``ray_out_kind[1:0]``
     - out
     - south
     - clk
     - 35%
     - word kind
   * - ``ray_out_data[79:0]``
     - out
     - south
     - clk
     - 35%
     - word contents
   * - ``ray_out_ready``
     - in
     - south
     - clk
     - 35%
     - the next engine accepts
   * - ``res_in_valid``
     - in
     - south
     - clk
     - 35%
     - a residual word arrives from the south
   * - ``res_in_index[10:0]``
     - in
     - south
     - clk
     - 35%
     - place in the subset's residual sinogram
   * - ``res_in_data[31:0]``
     - in
     - south
     - clk
     - 35%
     - residual, two's complement
   * - ``res_out_valid``, ``res_out_index[10:0]``, ``res_out_data[31:0]``
     - out
     - north
     - clk
     - 35%
     - the same word, passed north
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - north
     - ring_clk
     - 1.6 ns
     - register ring byte stream
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - south
     - ring_clk
     - 1.6 ns
     - register ring byte stream
   * - ``clk``
     - in
     - west
     - 
     - 
     - core clock, 709 ps
   * - ``ring_clk``
     - in
     - west
     - 
     - 
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - west
     - async
     - 
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - west
     - async
     - 
     - ring reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - 
     - 
     - 0 in functional mode; 1 and 1 in scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west
     - 
     - 
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

Each south pin sits at the same x as its north partner (``ray_in_*`` with ``ray_out_*``, ``ray_in_ready`` with ``ray_out_ready``, ``res_out_*`` with ``res_in_*``, ``ring_in_*`` with ``ring_out_*``). In functional mode ``scan_en`` and ``test_mode`` must be held at 0, and ``scan_out`` carries no information.

Ray bus
-------

A word moves when ``valid`` and ``ready`` are both high in a cycle. ``ray_in_ready`` comes from a register, so it does not depend on ``ray_in_valid`` in the same cycle. A sender must hold a word stable until it is accepted. ``ray_out_valid`` stays high with the word unchanged until ``ray_out_ready`` is high.

.. list-table:: Word kinds
   :header-rows: 1

   * - ``kind``
     - Word
   * - 0
     - ray descriptor
   * - 1
     - load word
   * - 2
     - unload word
   * - 3
     - end-of-rays marker

.. list-table:: Ray descriptor (kind 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 79:75
     - view slot, 0 to 31
   * - 74:64
     - detector bin, 0 to 2047
   * - 63:48
     - measured line integral y, unsigned
   * - 47:32
     - statistical weight w, unsigned, 16 fraction bits
   * - 31:0
     - partial line integral p, unsigned

.. list-table:: Load and unload words (kinds 1 and 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 79:75
     - hop count
   * - 74
     - target: 0 image tile, 1 curvature denominators
   * - 73:64
     - word address n, 0 to 1023
   * - 63:0
     - data

.. list-table:: End-of-rays marker (kind 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 79:32
     - zero
   * - 31:16
     - subset sequence number
   * - 15:12
     - zero
   * - 11:0
     - ray count N of the subset, 0 to 2048

Bits that the tables mark zero are passed on unchanged and otherwise ignored.

Descriptors
~~~~~~~~~~~

A descriptor's view slot selects view table entry ``(SUBSET.BASE + slot) mod 64``. The host uses slots below SUBSET.VIEWS only, because backprojection generates rays for those entries alone. Its bin is a hit for the engine when the entry is valid and the bin lies inside the entry's hit window (specification, section "Geometry"). Otherwise the descriptor is a miss.

In an engine that is not the tail:

- a miss leaves on ``ray_out`` unchanged;
- a hit leaves on ``ray_out`` once the engine has added its tile's share to p; only bits 31:0 change;
- a miss accepted at the north pins in cycle t is on ``ray_out`` no later than cycle t+3 when ``ray_out_ready`` is high from cycle t-3 to t+3, and a miss may therefore overtake hits (a low ``ray_out_ready`` before cycle t can leave the output's spare register full and delay the miss by a cycle);
- hits may leave in any order among themselves.

The tail consumes every descriptor. For each one whose view entry is valid it computes the weighted residual from p (after its own share, for a hit) and sends one residual word (section "Residual bus"). A descriptor whose bin lies outside its view's bins (``bin - FIRST`` outside 0 to ``COUNT - 1``) gives no residual and sets ERROR.BIN_RANGE, and so does a descriptor whose entry is invalid. The tail accepts at most one descriptor every second cycle.

Load and unload words
~~~~~~~~~~~~~~~~~~~~~

Engines are addressed by hop count. An engine that receives a load or unload word with hop count 0 is its target. Otherwise the engine passes the word on with the hop count decreased by one. An unload word with hop count 31 has been answered, and one with hop count 30 has been refused. Every engine passes both on unchanged, so host hop counts run from 0 to 29.

- A load word at its target is consumed. Target 0 writes the 64 data bits to image word n and zero to gradient word n. Target 1 writes the data bits to half ``n[0]`` of denominator word ``n div 2``. Because the banks have no write mask, the engine holds the data of an even address and writes the whole denominator word when the odd address arrives. The even word of a pair must therefore come first, and the pair must not be split by another denominator load to the same engine.
- An unload word at its target leaves on ``ray_out`` with its data replaced by image word n (target 0) or by half ``n[0]`` of denominator word ``n div 2`` (target 1), and with hop count 31.
- A load or unload word addressed to an engine that is not in phase IDLE is not executed. A load word is then dropped, an unload word passes on with hop count 30 and its data unchanged, and ERROR.LOAD_BUSY is set in that engine only.
- A word accepted behind an unload word at its target may leave later than three cycles after it, because the unload waits for its bank read.
- In the tail, a load or unload word that passes may leave one cycle later than three cycles after its acceptance, when it follows a hit that meets the residual unit busy with the miss before it.
- The tail drops a load word whose hop count is not 0 and sets ERROR.LOAD_PAST. It passes an unanswered unload word on as other engines do.
- The odd word of a denominator pair is written with whatever even half the engine holds, so a split pair writes stale data into the even half.

Load and unload words of one engine are executed in arrival order, so an unload that follows a load of the same word returns the new data. The exception is a denominator half unloaded between the even and the odd load word of its pair: it returns the word in the bank, without the even half that the engine holds.

End-of-rays marker
~~~~~~~~~~~~~~~~~~

The marker closes a subset's forward projection. When an engine accepts a marker, it closes its input: ``ray_in_ready`` stays low, whatever the kind of the next word, until the engine's update has ended. The engine forwards the marker only when it holds no earlier word: its input path, hit FIFO, open groups, lanes and retire FIFO are empty. Any open group is issued at once. The tail forwards the marker after its last residual word has left.

Every engine counts the residual words that it captures, in any phase. The count restarts at zero on every entry to IDLE, an abandoned subset included. After a TIMEOUT, words captured before the engine accepts the next subset's first word belong to the abandoned subset and are not counted; a word captured after it is counted toward the next subset, since residual words carry no subset. The host therefore keeps one rule for every subset: offer a subset's first word only once the previous subset's marker has left the tail and 3 cycles for every engine of the chain have passed (the recovery's marker with N = 0 excepted). The tail returns every residual word of a subset before its marker, and a residual word passes an engine in 3 cycles, so under this rule the late words of an abandoned subset reach every engine before the next subset's first word and are not counted. The rule costs nothing without a TIMEOUT, because engine 0 opens its input only after its own backprojection and update, and those start after the tail's last residual word has reached it. Once the marker has left and the count is at least N, the engine runs backprojection and the update, advances SUBSET.BASE by SUBSET.VIEWS modulo 64, returns to IDLE and opens its input again.

A marker with N = 0 starts backprojection as soon as it has left. Backprojection generates the rays of all SUBSET.VIEWS views as for any subset and reads whatever the residual banks hold at their indices, so the update changes the image unless SUBSET.VIEWS is 0.

Phases
~~~~~~

.. list-table::
   :header-rows: 1

   * - STATUS.PHASE
     - Phase
     - ``ray_in_ready`` may be high
   * - 0
     - IDLE
     - yes
   * - 1
     - FORWARD, from the first accepted descriptor
     - yes
   * - 2
     - DRAIN, from the accepted marker until it leaves
     - no
   * - 3
     - RESIDUAL, waiting for N residual words
     - no
   * - 4
     - BACK, backprojection
     - no
   * - 5
     - UPDATE
     - no

Only a marker ends FORWARD. TIMEOUT bounds DRAIN and RESIDUAL together, and 0 disables it. Counting ``clk`` edges from the one that accepts the marker, the engine keeps the subset when its marker has left by edge TIMEOUT + 2 and its N-th residual word has been on ``res_in`` by edge TIMEOUT - 1 (by edge TIMEOUT when the marker left at exactly edge TIMEOUT + 2). Otherwise it sets ERROR.TIMEOUT, abandons the subset without backprojection or update, returns to IDLE, and its input opens again at edge TIMEOUT + 5 (TIMEOUT + 6 in that case). A marker with nothing ahead of it leaves at edge 5, so TIMEOUT values of 1 and 2 abandon every subset.

The image is unchanged by an abandoned subset, and residuals already captured stay in the residual banks. The words that the engine holds at the TIMEOUT still leave in order, the marker last. Under the host rule of section "End-of-rays marker", the abandoned subset's late residual words arrive before the next subset's first word and are not counted. The marker of an abandoned subset does not end a later subset's DRAIN. In the tail, the marker still leaves after the tail's last residual word of that subset.

Input flow control
~~~~~~~~~~~~~~~~~~

``ray_in_ready`` is low during the core reset and for two cycles after its release, in the phases that the table above marks, and whenever the engine could not otherwise guarantee a free place for the word. It falls while the hit FIFO still has three free entries, so that no accepted word waits behind a hit. Words are never dropped for lack of space.

Residual bus
------------

The residual bus has no ready. A word is present in each cycle in which ``valid`` is high. Every engine passes each word from ``res_in`` to ``res_out`` with a latency of exactly three cycles: a word on the south pins in cycle t is on the north pins in cycle t+3. The tail sends its own words north instead, and ignores ``res_in``.

Every engine, the tail included, captures every word: it stores the data at residual index ``res_index`` in its residual banks. Senders must space words at least two cycles apart, which the tail does.

The index of a ray's residual is ``(BASE + bin - FIRST) mod 2048``, with BASE and FIRST from the ray's view table entry. Words with the same index overwrite each other, the later one winning. The residual banks are not cleared between subsets, so a ray of the view's bins that the host did not send reads whatever an earlier subset left at its index.

Register ring
-------------

The ring carries one byte per ``ring_clk`` cycle while ``ring_in_valid`` is high. A packet is a run of valid bytes, and ends with a cycle in which ``ring_in_valid`` is low.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - header: bit 7 broadcast, bits 6:5 operation (0 write, 1 read, 2 answer), bits 4:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first (write and answer only)

A write is 6 bytes, a read 2 and an answer 6. Each engine passes bytes from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later, and handles a packet as follows:

- An answer passes on unchanged.
- A broadcast write passes on unchanged, and every engine performs it. It is not answered. A broadcast read is passed on and otherwise ignored.
- A packet whose hop count is not 0 passes on with the hop count decreased by one.
- A packet with hop count 0 is consumed, so none of it leaves on ``ring_out``. The engine performs the access in the core and then sends an answer on ``ring_out``: header 0x40, the register address, and the register's value after the access.
- A packet whose length disagrees with its operation is dropped by the engine that performs it. Engines that only pass it on do not check it.
- After ``ring_rst_n`` is released, a node ignores bytes until the first cycle with ``ring_in_valid`` low.

The ring has no flow control. A dropped packet is never answered, so the host needs a time-out of its own. The host keeps one addressed packet outstanding: it sends the next packet only after the answer to the previous one has arrived at the chain's end. After a broadcast write the host leaves at least 32 idle ``ring_clk`` cycles, and at least 640 after a broadcast write of VIEW_COMMIT, which covers the table derivation. An addressed packet that arrives while the engine still handles an earlier one is dropped and not answered.

A request that reaches an engine while its core is in reset waits, and is performed and answered after the core reset has ended.

Registers
---------

Registers are 32 bits wide and live in the core clock domain. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5651_0100
     - engine identification
   * - 0x01
     - CONFIG
     - RW
     - 0
     - bit 0 TAIL
   * - 0x02
     - STATUS
     - RO
     - 0
     - bits 2:0 PHASE, bit 3 TABLE_BUSY
   * - 0x03
     - ERROR
     - RW1C
     - 0
     - bit 0 TIMEOUT, bit 1 LOAD_PAST, bit 2 BIN_RANGE, bit 3 LOAD_BUSY
   * - 0x04
     - ORIGIN
     - RW
     - 0
     - bits 15:0 X0, bits 31:16 Y0: global voxel coordinates of the tile's voxel (0, 0), signed
   * - 0x05
     - EXPONENT
     - RW
     - 0
     - bits 3:0 E, the tile's denominator exponent
   * - 0x06
     - SUBSET
     - RW
     - 0
     - bits 5:0 BASE, bits 13:8 VIEWS (0 to 32)
   * - 0x07
     - TIMEOUT
     - RW
     - 0x0010_0000
     - cycles allowed in DRAIN and RESIDUAL
   * - 0x08
     - MARKER
     - RO
     - 0
     - bits 11:0 N, bits 31:16 sequence, of the last accepted marker
   * - 0x09
     - RAYS
     - RO
     - 0
     - descriptors accepted since the last marker
   * - 0x0A
     - HITS
     - RO
     - 0
     - hits among them
   * - 0x0B
     - RESIDUALS
     - RO
     - 0
     - the residual count of section "End-of-rays marker": words captured since the last entry to IDLE, without those of an abandoned subset
   * - 0x0C
     - CYCLES
     - RO
     - 0
     - cycles of the last completed subset, from the first accepted descriptor to the end of the update, which is two cycles before ``ray_in_ready`` rises again
   * - 0x10 to 0x13
     - VIEW_DATA0 to 3
     - RW
     - 0
     - staging for one view table entry
   * - 0x14
     - VIEW_COMMIT
     - WO
     - 
     - bits 5:0 entry; a write derives and stores the staged entry; reads 0

RAYS and HITS restart from zero on the first descriptor after a marker. CYCLES counts from the first accepted descriptor of a subset, or from its marker if it has none. The bench's run ``workload`` takes 55,749 cycles at the pins, from the edge that accepts its first descriptor to the edge at which ``ray_in_ready`` is high again, and CYCLES then reads 55,747.

.. list-table:: View entry staging
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - VIEW_DATA0
     - 23:0
     - C0: minor coordinate of bin FIRST at major coordinate 0, global, signed, 10 fraction bits
   * - VIEW_DATA0
     - 24
     - AXIS: 0 x-dominant (steps along x), 1 y-dominant
   * - VIEW_DATA1
     - 15:0
     - PITCH: minor coordinate step per bin, signed, 10 fraction bits
   * - VIEW_DATA1
     - 27:16
     - SLOPE: minor coordinate step per major step, signed, 10 fraction bits, -1024 to 1024
   * - VIEW_DATA2
     - 15:0
     - SCALE: path length per major step, unsigned, 14 fraction bits
   * - VIEW_DATA2
     - 26:16
     - FIRST: first bin of the view
   * - VIEW_DATA3
     - 11:0
     - COUNT: number of bins, 1 to 2048
   * - VIEW_DATA3
     - 26:16
     - BASE: residual index of bin FIRST

A VIEW_COMMIT write sets STATUS.TABLE_BUSY for at most COUNT + 64 core cycles while the engine derives the tile-relative fields, then stores the entry and marks it valid, or invalid when COUNT is 0. An addressed VIEW_COMMIT is answered only when the derivation has ended, so the VIEW_DATA registers may be rewritten as soon as the answer arrives. All entries are invalid after a core reset.

Shared resources and ordering
-----------------------------

These are the cases in which two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two residual words with the same index
     - the later word wins
   * - two residual words in one bank word (indices i and i + 1024) arriving two cycles apart
     - both are stored; the capture of the second reads the word after the first was written
   * - a residual word captured while backprojection reads its index
     - backprojection reads the old word if its read reaches the bank first, and the new word otherwise; a capture holds its bank for two cycles, in which a backprojection read of that bank waits, so the reads of other indices are unchanged
   * - residual words of a subset abandoned on TIMEOUT that arrive later
     - stored at their indices and not counted: under the host rule of section "End-of-rays marker" they arrive before the next subset's first word
   * - a gradient word still in the write pipeline when a later step needs it
     - cannot occur: the lanes wait for the write pipeline to empty at every change of axis (specification, section "Lanes and groups")
   * - EXPONENT written while a subset runs
     - the update uses the value in force while it runs; a write during UPDATE leaves that update's result undefined
   * - a table entry written while a subset uses it
     - the new entry takes effect when its derivation ends; rays of that view are projected with either entry, and the result of that subset is undefined
   * - a VIEW_COMMIT while TABLE_BUSY is set
     - ignored; the host must wait (section "Register ring")
   * - a load word to a word being unloaded
     - executed in arrival order
   * - a load or unload word in a phase other than IDLE
     - not executed, ERROR.LOAD_BUSY
   * - a ring request during a core reset
     - performed and answered after the reset
   * - a core reset while an addressed request to the engine is outstanding
     - not allowed: the core may perform the request a second time after its reset
   * - a ring reset while the core performs an access (a VIEW_COMMIT's derivation, say)
     - the access ends in the core and is not answered; the next addressed request is performed after it and answered with its own value
   * - a ring packet during a ring reset
     - lost; bytes are ignored until the first gap after the release
   * - a core reset of one engine in a chain
     - words inside it are lost; the subset in flight ends with an undefined result in every engine; the other engines need no reset, and the host recovers as section "Resets" describes
   * - a descriptor arriving after a marker
     - held at the north pins until the update ends

Resets
------

``rst_n`` resets the core domain: every register on ``clk``, the phase to IDLE, the view table to invalid, CONFIG, ORIGIN, EXPONENT, SUBSET, TIMEOUT and ERROR to their reset values. It does not clear the SRAMs. The gradient banks are cleared by the tile load, so a tile must be loaded after a core reset before a subset runs. ``ring_rst_n`` resets the ring node and the ring side of the crossing only.

Each reset pin is sampled by a two-flop synchronizer in its own domain, and the pins of the domain follow the synchronized reset, never the reset pin itself. ``ray_in_ready``, ``ray_out_valid`` and ``res_out_valid`` are each a register on ``clk`` gated by a port copy of the synchronized core reset. ``ring_out_valid`` is a register on ``ring_clk`` gated by the synchronized ring reset. Counting the edges of the domain's clock from a pin change that falls between edge 0 and edge 1:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin falls (assertion)
     - Pin rises (release)
   * - 1
     - first synchronizer stage samples the pin
     - first synchronizer stage samples the pin
   * - 2
     - last edge at which a word can pass the ports; the synchronized reset rises after it and the ports are closed from then on
     - the synchronized reset falls after it; the ports stay closed, since their registers still hold their reset values
   * - 3
     - every register of the domain takes its reset value; a word accepted at edge 1 or 2 is lost with the others inside the engine
     - first edge at which the registers leave reset; a residual word on ``res_in`` at this edge is passed on and captured, since the residual bus has no ready
   * - 4
     -
     - first edge at which a ray word can pass the ports; the cycle before it is a normal cycle

A word that the engine offers before edge 3 and that the neighbour takes is delivered whole, and no word is taken twice or in part. Since ``ray_out_valid`` can fall at edge 2 without a transfer, a neighbour must not assume that an offered word stays offered across a reset. The core has two synchronizers on ``rst_n``: the core one, whose output fans out to every register, and the port one, which gates the three pins. A pin edge inside the sampling window can make them differ by one edge. Either order is safe, because the ready and valid registers reset to 0 and the ports accept and send only on the gated pins: a port reset alone is a stall, and a core reset alone leaves the pins at the registers' reset values. A pulse shorter than the minimum may be caught by one synchronizer only and leaves the engine in an undefined state, so it must be followed by a reset of full length.

The synchronized core reset is timed as a single-cycle path from its synchronizer to every register. Registers behind a clock gate that have a reset value see the clock during the reset, because the reset enables their gate (the lanes). Every other gated register holds data whose use is qualified by a register on the free-running clock.

The minimum assertion is 4 cycles of the reset's own clock, while that clock runs (4 x 709 ps for ``rst_n``, 4 x 4 ns for ``ring_rst_n``), which gives at least four cycles of synchronized reset. At power-up, assert ``ring_rst_n`` before releasing ``rst_n``: until its first reset the ring side of the crossing holds its power-up state, which the core cannot tell from a request, so a core reset that ends before the first ring reset may perform one register access from that state. Once the ring reset has been asserted, the resets may be asserted and released in any order and overlap.

A core reset of one engine in a chain loses the words inside it: rays, the marker, residual words passing through, load words for engines south of it and unload answers. The host waits for unload answers with a time-out of its own, since a lost answer never arrives. The ports of its neighbours stall at a clock edge, so the neighbours keep consistent state and need no reset. The subset in flight, however, ends with an undefined result in every engine. An engine may finish it, from projections without the reset engine's share or with residuals missing, or abandon it on TIMEOUT, or wait in FORWARD for a marker that was lost. The reset engine comes out of reset in IDLE with an invalid view table, ``CONFIG.TAIL`` cleared and ``SUBSET.BASE`` at 0, so it forwards descriptors without adding its share. The host, which drives the reset pins, recovers as follows:

#. Keep TIMEOUT non-zero in every engine (its reset value is non-zero). With TIMEOUT at 0 an engine short of residuals waits in RESIDUAL for ever.
#. After the reset has ended, send an end-of-rays marker with N = 0. Engines that wait in FORWARD take it as the end of the subset, and engines already in IDLE run an empty subset. Every engine then returns to IDLE by its update or by TIMEOUT.
#. Read STATUS.PHASE of every engine over the ring, from hop 0 upward and only once engine 0 has accepted the marker, until every engine is in IDLE. TIMEOUT may be lowered in every engine beforehand, since its reset value makes an engine wait about a million cycles.
#. Set up the reset engine again: CONFIG (``TAIL`` included if it is the tail), ORIGIN, EXPONENT, TIMEOUT and its view table entries.
#. Write SUBSET in every engine, since engines that finished the subset advanced their base and the others did not.
#. Load the tile and denominators of every engine again from the host's copy taken before the interrupted subset, since any engine may have updated its image from an incomplete subset, and load words to engines south of the reset engine may have been lost. Clear ERROR in every engine.
#. Send the interrupted subset again. It then runs normally in every engine.

A core reset alone leaves the ring node running. A request that reaches the core during its reset waits for the reset to end. The host does not assert a core reset while an addressed request to that engine is outstanding, since the core may then perform it again after the reset.

A ring reset alone leaves the core running. A request or answer in flight in the crossing is then lost, and the core side drops its acknowledge when it sees the request fall. An access that the core is performing when the request is lost (a VIEW_COMMIT's derivation, say) still ends in the core, but is not answered. The host's next addressed request is performed after it and answered with its own value.

``ring_rst_n`` also has a two-flop synchronizer on ``clk``, and the core starts no register access while it shows the pin low. The request level and the held request words of the crossing power up in any state and are cleared only by the ring reset, so after a set-up sequence that keeps the power-up order above, every register holds its reset value whatever the power-up state, and the core performs only requests that the ring node has made.

In scan shift mode (``test_mode`` = 1) the reset pins drive the resets directly.
