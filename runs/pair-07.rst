pair-07: whole sign-off run of the abutment level on the engine of signoff-08
=============================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` at
7c00864 around the engine of runs/signoff-08 (flow of 91804b7, the clock buffers sized up in the
ECO): chain delays and the engines' mean register arrivals generated again from that engine's
views (within 0.2 ps of signoff-07's; the mean arrival of ``clk`` at SS is 321.3 ps). The run
took 36 minutes, beside the test command's run of ci-08, and ended ``SIGNOFF OPEN`` with 26
checks passed and two open on rows of signoff/pending. It wrote the pair's rows of
runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 15 s
   PASS  electrical   13 of 13 items passed, 16 s
   OPEN  sdc          17 of 21 items passed, 28 s
   OPEN  ir           0 of 2 items passed, 707 s
   PASS  lvs          7 of 7 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1860 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 26 passed; open: ir, sdc

.. image:: pair-07.png

=================================  ===========================  ===========================
Figure                             pair-06                      pair-07
=================================  ===========================  ===========================
levels (the engine's own run)      pass (signoff-07)            pass (signoff-08)
worst setup with the views, SS     +11.1 ps (ray_out_data[78])  +10.6 ps (ray_out_data[78])
worst hold with the views          +35.6 ps (FF, scan_in[27])   +35.6 ps (FF, scan_in[27])
seam setup at SS, views and flat   +39.2 / +39.7 ps (data)      +38.7 / +39.2 ps (data)
scan ports at SS, views            +178.3 ps in, +214.8 out     +178.4 ps in, +214.7 out
mean arrival of clk, views / flat  365.1 / 368.4 ps SS          365.0 / 368.3 ps SS
IR drop VDD, VSS                   2.67%, 2.49% (tool row)      2.67%, 2.49% (tool row)
mutants, all and control           96.7%, 90.0%                 96.7%, 90.0%
DRC                                pass (258 windows)           pass (258 windows)
=================================  ===========================  ===========================

The seam, scan and mean-arrival figures come from ``make pair-flat-timing`` on the same layout:
views and flat agree within 0.7 ps on every seam path, 0.5 ps at the chain ports and 0.3 ps at
the scan ports. The engines' new clock buffers moved no seam figure by more than 0.5 ps.

The sdc check reads the scan ports on ``clk`` at [0.3213, 0.5695] ns (inputs) and [-0.3213,
-0.07315] ns (outputs) in func, from the engines' ``clk`` pins, which it takes for the
registers; the figures come from a run of that check alone (``--only sdc``) on a copy of the
constraints with the chain ports on 35% from the clock port, which makes the check print the
scan ports' group in full. The chain ports stay without a range in the limits. Both are rows
vega_pair:sdc of signoff/pending.

The drop map of VSS (worst square 17.4 mV, at the clock spine's leaf buffer and the end cap
beside it in the west channel) is ``pair-07-vss.png``, drawn by ``scripts/drop_map.py`` from
``ir/VSS.voltage.csv``:

.. image:: pair-07-vss.png

What stays open, each a row of signoff/pending: the sdc check's ranges for the view-derived
chain delays and for the scan ports counted from the engines' registers; and IR, where sign-off's
solver draws each engine's whole 127.0 mW at one node (VDD.voltage.csv lines 39834 and 39835:
16.1 mV at each engine's node).
