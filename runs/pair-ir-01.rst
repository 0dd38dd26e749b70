pair-ir-01: the pair's own drop check on the layout of pair-07
==============================================================

``make pair-ir`` on the finished DEF of the pair of runs/pair-07 (engines of signoff-08), with
the watts that sign-off's ir check drew in the pair's whole run (``runs/pair-07-loads.tsv``: each
engine at 126.974 mW from its own run, the pair's 412 logic cells at 34.4 uW, of which the two
leaf buffers of ``clk`` draw 12.7 and 12.3 uW). ``make pair-ir`` with the run's own folder
(``PAIR_IR_LOADS`` as ``make signoff`` sets it) gives the same lines. The check took 25 s on one
thread.

.. code-block:: text

   VDD with the engines' straps: engines' pins 0.983% (6.88 mV) at u_north (58.76, 217.91); pair's cells 1.351% (9.46 mV) at clkbuf_leaf_0_clk (20.25, 94.23)
   PASS VDD pair's grid 0.369% (2.58 mV) at clkbuf_leaf_0_clk (20.25, 94.23), limit 0.5%
   VSS with the engines' straps: engines' pins 0.895% (6.26 mV) at u_south (33.76, 6.73); pair's cells 1.277% (8.94 mV) at clkbuf_leaf_0_clk (20.25, 93.96)
   PASS VSS pair's grid 0.383% (2.68 mV) at clkbuf_leaf_0_clk (20.25, 93.96), limit 0.5%

The solver takes the special wiring of VDD and VSS from the DEF (rails, straps, the M2 to M5 via
stacks and the pair's M9 over the engines' pins), about 110,000 nodes and 157,000 resistors per
net, and feeds it at the 16 um pad footprints of ``signoff/vega_pair.power.toml``. Sheet
resistances are the kit's ``setRC.tcl`` figures times the layer's width in the technology LEF
(1.268 ohm/sq on M1 to 0.401 on M7). The kit has none for M8 and M9, so we take M7's 0.401
ohm/sq, as sign-off does. Vias take ``setRC.tcl``'s figure for one cut (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) over their number of cuts. Each engine draws its
power along its M9 pins in proportion to their length.

Two figures come out for each net. With the engines' straps as drawn, every strap carries its
current over the 19.92 um beyond each pair of pads, which alone gives 6.82 mV on VDD
(``lambda r L^2 / 2`` with 0.171 mA/um, 0.200 ohm/um and 19.92 um) and 6.20 mV on VSS, where
the solver reads 6.88 mV and 6.26 mV at the strap ends. The engine's own sign-off feeds its
straps at the same footprints and counts this drop in its 1.85% and 1.96%. So the check judges
the pair's grid with the metal on the engines' pins taken as ideal, which leaves the drop of the
pair's own metal and cells against the level's 0.5%.

.. image:: pair-ir-01.png

The map shows the drop on VDD with the engines' straps (worst 9.5 mV), in 2 um squares, drawn by
``scripts/drop_map.py`` from the voltages that ``--voltages`` writes.

Sign-off's draw
---------------

``--one-node`` draws each engine's whole current at one node tied to the middle and both ends of
each of its straps, as sign-off does. Sign-off also feeds each point as a square of the strap's
width, and its 0.8 um nodes hold 0.24 to 0.96 um more of the strap at each pad than the
footprint. With those held spans (taken from ``ir/VDD.current.csv``, where their segments carry
no current) the solver gives sign-off's figures. Across the 412 logic cells it reads 0.04 mV
less than sign-off on VDD on average (from 0.19 mV less to 0.45 mV more) and 0.06 mV less on VSS.

=========================================  ==================  ==================  ==================
Drop, VDD / VSS                            engines' node       leaf buffer of clk  pair's grid
=========================================  ==================  ==================  ==================
sign-off, pair's whole run                 16.12 / 14.65 mV    2.67% / 2.49%       not given
one node, held spans as sign-off's         16.13 / 14.66 mV    2.673% / 2.478%     not given
one node, pads as their footprints         16.68 / 15.16 mV    2.752% / 2.550%     not given
along the pins (make pair-ir)              6.88 / 6.26 mV      1.351% / 1.277%     0.369% / 0.383%
=========================================  ==================  ==================  ==================

The difference between sign-off's 2.67% and the check's figures therefore comes from the draw.
Along the pins the strap ends read 0.98% and 0.90% from the engines' own current, and a
channel cell adds the pair's grid on top of that.

Where the pair's grid drops
---------------------------

The channel's grid hangs on the strips, which the M9 joins tie to the ends of the engines'
straps. With that metal ideal, the drop on VDD builds up to the leaf buffer of ``clk`` as
follows: 0.19 mV along the south strip's M8 to the channel, 0.41 mV at the channel's M9 at the
buffer's height, 0.52 mV at the channel's last VDD M5 strap (x 16.944 um), and 2.58 mV at the
buffer. So 2.06 mV, 80% of the pair's figure, lies in the 3.3 um of rail between that strap and
the buffer at the east edge of the channel (M1 and M2 in parallel, 27.9 ohm/um). The channel's M9
carries little: a copy of the DEF without it reads 0.031% more on VDD.

Nothing was changed, since the pair's grid keeps 0.5%. If margin is needed, an M5 pair at the
channel's east edge, where the leaf buffers stand, is the first change. Metal from the channel
to the engines' straps nearer the pads cannot be drawn, because the engine's abstract obstructs
M8 and M9 over its whole area.

Checks of the check
-------------------

- ``make pair-ir-test`` removes the pair's M9 over u_south's westmost VDD strap (x 58.76 um, y
  6.48 to 112.32 um) and the check fails with ``FAIL pair_ir: VDD: the feed point M9 (58.76,
  26.4) lies on no wire of VDD``. That metal must be there, because the array's pads land on
  it. Without the channel's VDD M9 strap (0.400%), or without the south join of the strap nearest
  the channel (0.382%), the pair's grid stays within 0.5%, since the channel's M7 straps and the
  other joins feed it too.
- A copy without the channel's four VDD M5 straps fails with ``84 loads (0.0418 mA) hang on
  metal that reaches no feed point, such as clkbuf_leaf_0_clk``. A wiring line written with
  ``*`` fails as not read, a loads table without one cell fails, and a solve cut to 100
  iterations fails as not converged.
- Via pieces of 1.0, 0.5, 0.25 and 0.1 um gave 0.389, 0.369, 0.367 and 0.366% on VDD (0.397,
  0.383, 0.380 and 0.378% on VSS). The check uses 0.5 um. Engine pin pieces of 0.25 um instead
  of 0.5 um and a residual of 1e-13 instead of 1e-10 changed no figure.

Not run: a whole sign-off run, ``make signoff`` and the test command. ``make pair`` was not run,
since nothing in the pair's metal changed. The watts of the cells were taken from the copy of
the pair's last whole run in this build folder, whose figures are those of pair-07 (253.983 mW,
2.67% and 2.49%). CI builds the pair afresh and needs the same instance names as this table.
