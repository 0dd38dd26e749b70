pair-08: whole sign-off run of the abutment level on the engine of signoff-09
=============================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` at
5995531 around the engine of runs/signoff-09: every port has a window counted from the engines'
clock pins plus their mean arrival, the chain ports take the stricter of the neighbour's views
and that budget, the ring ports count from the engines' ``ring_clk`` pins, and the channel holds
no hold buffers. The run took 26 minutes and ended ``SIGNOFF OPEN`` with 27 checks passed and IR
open on its 'tool:' row of signoff/pending. It wrote the pair's rows of runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 8 s
   PASS  sdc          21 of 21 items passed, 16 s
   OPEN  ir           0 of 2 items passed, 615 s
           fail drop/VDD: 2.6594 % (at most 0.5), 18.6 mV at clkbuf_leaf_0_clk (20.142, 94.23) [open: tool: ...]
           fail drop/VSS: 2.4801 % (at most 0.5), 17.4 mV at clkbuf_leaf_0_clk (20.142, 93.96) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1534 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

A first whole run at 8d6698c, with the windows given ``against = "pin"``, ended ``SIGNOFF FAIL``
on the lock check alone::

   fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/vega_pair.toml

Against sign-off's own reference, the mean arrival at the engines' clock pins, the sdc check also
asks an output's ``-max`` to be above 0, while the budget gives -71.75 ps on ``clk`` at SS. The
constraints now hold such outputs to 1 ps (commit 5995531); the pair's layout is the same file
(DEF md5 66957cb3...), and lock, sdc, slack, constrained and exceptions pass.

.. image:: pair-08.png

=================================  ===========================  =================================
Figure                             pair-07                      pair-08
=================================  ===========================  =================================
levels (the engine's own run)      pass (signoff-08)            pass (signoff-09)
sdc                                open (no windows)            pass, func and shift, SS to FF
worst setup with the views, SS     +10.6 ps (ray_out_data[78])  +25.4 ps (ray_out_ready into
                                                                u_south)
worst output setup with the views  +10.6 ps                     +33.5 ps (ray_out_data[69])
worst hold with the views          +35.6 ps (FF, scan_in[27])   +37.0 ps (FF, res_in_data[30])
seam setup at SS, views and flat   +38.7 / +39.2 ps (data)      +83.0 / +83.4 ps (data)
mean arrival of clk, views / flat  365.0 / 368.3 ps SS          363.8 / 367.1 ps SS
IR drop VDD, VSS (sign-off)        2.67%, 2.49% (tool row)      2.66%, 2.48% (tool row)
drop of the pair's grid            0.369%, 0.383% (pair-ir-01)  0.360%, 0.374% (``make pair-ir``)
DRC                                pass (258 windows)           pass (258 windows)
=================================  ===========================  =================================

The seam and mean-arrival figures come from ``make pair-flat-timing`` on the same layout, which
passes with the modelled mean of ``clk`` 3.3 ps before the flat registers' (limit 5 ps); views and
flat agree within 1.7 ps on every path it reports. ``make pair-ir`` read the watts of this run
(each engine 126.81 mW, the pair's own cells 36.7 uW) and wrote ``runs/pair-08-loads.tsv``, which
the test command reads; with the engines' straps the pair's cells read 1.342% on VDD and 1.267% on
VSS, which the engine's own run counts in its share.

The drop map of VSS (worst square 17.4 mV, at the clock spine's leaf buffer in the west channel)
is ``pair-08-vss.png``, drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: pair-08-vss.png

What stays open is IR, a 'tool:' row: sign-off's solver still draws each engine's whole power at
one node of its straps (signoff 1.6d, tried again here), so the channel reads 2.66% whatever the
pair's grid.
