pair-04: whole sign-off run of the abutment level on the engine of signoff-06
===========================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` around
the engine of runs/signoff-06 (layout of b7c8ec0): per-bit chain delays from that engine's views
in func and shift (906c655, ffa01d0), six buffers on each ring input (b48094f), and the views
written with ``test_mode`` held at 0 (3d8e9c2). The run took 35 minutes and ended ``SIGNOFF OPEN``
with 24 checks passed and four open on rows of signoff/pending. It wrote the pair's rows of
runs/signoff.csv.

A first whole run on the same layout, with the pending list of 677612f, ended ``SIGNOFF FAIL``
with the same figures: its rows for the pair's DRC and for the rst_n setup arc had nothing left to
cover, and the sdc rows for shift were missing. That run also tried the IR 'tool:' row again with
sign-off 1.6d, which still draws each engine at one node.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 22 s
   OPEN  slack        28 of 36 items passed, 22 s
   OPEN  sdc          17 of 21 items passed, 45 s
   OPEN  ir           0 of 2 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 2052 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 24 passed; open: ir, slack, electrical, sdc

.. image:: pair-04.png

================================  ==========================  ==========================
Figure                            pair-03                     pair-04
================================  ==========================  ==========================
levels (the engine's own run)     pass (signoff-05)           pass (signoff-06)
mutants, all and control          96.7%, 90.0%                96.7%, 90.0%
worst setup with the views, SS    -211.6 ps (scan_out)        -173.1 ps (scan_out)
worst setup, chain ports and seam -143.3 ps (rst_n arc)       pass
worst hold with the views         -301.4 ps (chain, shift)    -246.9 ps (scan_in)
seam setup at SS, views and flat  -12.6 / -11.3 ps (data)     +8.0 / +15.5 ps (data)
IR drop VDD, VSS                  2.69%, 2.51% (tool row)     2.70%, 2.52% (tool row)
DRC                               3,404 M4.W.3 markers        pass (258 windows)
power at TT                       253.7 mW                    254.7 mW
================================  ==========================  ==========================

The drop map of VSS (worst square 17.6 mV, at the clock spine's leaf buffer in the west
channel) is ``pair-04-vss.png``, drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: pair-04-vss.png

What stays open, each a row of signoff/pending: the pair's scan ports, whose 35% budgets count
from the clock port while the views take in the engines' insertion (slack in func and shift);
two seam nets' slew (``u_south/ray_in_data[78]`` 299 ps and ``[32]`` 230 ps at SS), whose port
buffers timing-driven global placement removed (runs/port-03); the sdc check's ranges for the
view-derived chain delays; and IR, where sign-off's solver draws each engine's whole 127.3 mW at
one node.
