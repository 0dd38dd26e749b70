pair-05: whole sign-off run of the abutment level on the engine of signoff-07
===========================================================================

``signoff run signoff/vega_pair.toml -j 8 --record`` on the pair built by ``make pair`` around
the engine of runs/signoff-07 (flow of a4a0e93, with the port buffers of 17 chain ports given
back): chain delays generated again from that engine's views (51ef7f5), and hold chains on the
scan inputs in the channel (48127d4). The run took 37 minutes and ended ``SIGNOFF OPEN`` with 25
checks passed and three open on rows of signoff/pending. It wrote the pair's rows of
runs/signoff.csv.

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 10 s
   PASS  electrical   13 of 13 items passed, 10 s
   OPEN  sdc          17 of 21 items passed, 18 s
   OPEN  ir           0 of 2 items passed, 717 s
   PASS  lvs          7 of 7 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 2195 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 25 passed; open: ir, slack, sdc

.. image:: pair-05.png

================================  ==========================  ==========================
Figure                            pair-04                     pair-05
================================  ==========================  ==========================
levels (the engine's own run)     pass (signoff-06)           pass (signoff-07)
mutants, all and control          96.7%, 90.0%                96.7%, 90.0%
worst setup with the views, SS    -173.1 ps (scan_out)        -163.9 ps (scan_out)
worst hold with the views         -246.9 ps (scan_in)         +26.9 ps (scan_in, FF)
chain ports, setup at SS          +0.5 ps                     +11.1 ps
seam setup at SS, views and flat  +8.0 / +15.5 ps (data)      +36.8 / +37.3 ps (data)
seam slew at ``ray_in_data[78]``  299 ps (limit 271.3)        within its limit
IR drop VDD, VSS                  2.70%, 2.52% (tool row)     2.69%, 2.51% (tool row)
DRC                               pass (258 windows)          pass (258 windows)
power at TT                       254.7 mW                    253.9 mW
================================  ==========================  ==========================

The seam and chain-port figures come from ``make pair-flat-timing`` on the same layouts; on
pair-05 the views and flat agree within 0.7 ps on every seam path and 0.5 ps at the chain
ports.

Before the run, the hold chains were tried with 20 BUFx2 on each scan input on ``clk`` and none
on ``ring_clk``, on the engine of signoff-06 (``--only slack,electrical``): one BUFx2 driving the
next took 9.4 ps at FF, not the 12 to 13 ps read from the kit's tables at a larger load, so the
scan inputs on ``clk`` still missed hold by 4.4 ps at FF, and ``scan_in[15]`` and ``[31]`` on
``ring_clk``, hidden before behind the larger misses, by 13.9 ps. Hence 24 and six.

The drop map of VSS (worst square 17.6 mV, at the clock spine's leaf buffer in the west
channel) is ``pair-05-vss.png``, drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: pair-05-vss.png

What stays open, each a row of signoff/pending: the scan outputs' setup in func at SS and TT,
whose 35% budgets count from the clock port while the views take in the engines' insertion (they
pass in shift, the mode that uses them); the sdc check's ranges for the view-derived chain
delays; and IR, where sign-off's solver draws each engine's whole 126.9 mW at one node.
