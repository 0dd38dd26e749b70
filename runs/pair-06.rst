pair-06: the pair's scan ports counted from the engines' mean register arrival
==============================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` at
251afb3, around the engine of runs/signoff-07. The run took 29 minutes and ended ``SIGNOFF
OPEN`` with 26 checks passed and two open on rows of signoff/pending (sdc, and IR as a 'tool:'
row). It wrote the pair's rows of runs/signoff.csv.

Cause of the change: on pair-05 the scan outputs missed setup in func by 163.9 ps at SS. Their 35%
budgets came from ``at_mean_arrival clk``, which at this level finds no register (the engines are
views), so they counted from the ``clk`` port, while the views' clock-to-output takes in each
engine's insertion of about 380 ps. The engine counts the same budgets from the mean clock
arrival at its registers, and the array's scan logic is clocked in balance with those registers.
The same reference had made every scan input on ``clk`` need a chain of 24 BUFx2 for hold.

Fix (251afb3): ``make views`` writes the engine's mean arrival at its registers from each clock
pin beside each view (321.4, 249.9 and 211.4 ps for ``clk`` at SS, TT and FF), the generated
block of the pair's constraints carries those figures, and the scan ports on ``clk`` count from
each engine's ``clk`` pin plus that figure. The hold chains on those inputs are gone; the two
scan inputs on ``ring_clk`` keep six buffers.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 10 s
   PASS  electrical   13 of 13 items passed, 10 s
   OPEN  sdc          17 of 21 items passed, 18 s
   OPEN  ir           0 of 2 items passed, 627 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1733 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 26 passed; open: ir, sdc

.. image:: pair-06.png

=================================  ==========================  ==========================
Figure                             pair-05                     pair-06
=================================  ==========================  ==========================
worst setup with the views, SS     -163.9 ps (scan_out)        +11.1 ps (ray_out_data[78])
scan outputs, setup at SS          -163.9 ps                   +214.8 ps (flat +215.0)
scan inputs, hold at FF            +26.9 ps (24 BUFx2 each)    +36.2 ps (no chain)
worst hold with the views          +26.9 ps (FF)               +35.6 ps (FF, scan_in[27])
seam setup at SS, views and flat   +36.8 / +37.3 ps (data)     +39.2 / +39.7 ps (data)
mean arrival of clk, views / flat  (not measured)              365.1 / 368.4 ps SS, 236.6 / 238.1 ps FF
IR drop VDD, VSS                   2.69%, 2.51% (tool row)     2.67%, 2.49% (tool row)
mutants, all and control           96.7%, 90.0%                96.7%, 90.0%
DRC                                pass (258 windows)          pass (258 windows)
=================================  ==========================  ==========================

The scan, seam and mean-arrival figures come from ``make pair-flat-timing`` on the same layout,
whose new groups time the scan ports with the views and flat; the two agree within 0.3 ps on the
scan ports and 0.7 ps on the seam. The modelled mean (each engine's ``clk`` pin plus the views'
figure) lies 3.3 ps before the flat registers' own at SS and 1.5 ps at FF, since the views'
figure is measured without a driving cell and the engine's insertion grows a little with the
slew at its pin: the scan outputs' setup and the scan inputs' hold are read that much
pessimistically, their hold and setup that much optimistically, against margins of 52.8 ps
and more.

Before the whole run, ``--only timing`` on this layout showed every slack item passing and the
pending row vega_pair:slack:output_setup with nothing under it (removed). The sdc check now
reads the scan ports on ``clk`` from the engines' ``clk`` pins, which it takes for the
registers, and fails them against the project's 35% range for ``scan_*``: inputs at [0.3214,
0.5696] ns and outputs at [-0.3214, -0.07325] ns in func. A probe with the chain ports put back
on 35% from the clock port showed the check's two messages side by side ("no [[timing.port]]
gives input_ns" for the chain ports, the range for the scan ports). The rows vega_pair:sdc name
both.

The drop map of VSS (worst square 17.4 mV, at the clock spine's leaf buffer in the west channel)
is ``pair-06-vss.png``, drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: pair-06-vss.png

What stays open, each a row of signoff/pending: the sdc check's ranges for the view-derived
chain delays and for the scan ports counted from the engines' registers; and IR, where sign-off's
solver draws each engine's whole 126.9 mW at one node (VDD.voltage.csv line 39832: 16.1 mV at
``u_south``'s node).
