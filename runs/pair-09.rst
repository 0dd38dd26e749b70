pair-09: whole sign-off run of the abutment level on the engine of signoff-10
=============================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` around
the engine of runs/signoff-10, with the pair's constraints and windows generated again from that
engine's views (commit 3dba30a) and the array's shares of the unclocked inputs (commits 1b262ac,
7e3befc and 8b91616). The run took 27 minutes and ended ``SIGNOFF OPEN`` with 27 checks passed
and IR open on its 'tool:' row of signoff/pending. It wrote the pair's rows of runs/signoff.csv.
Pair DEF md5 cf2becb6....

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 16 s
   PASS  crossings    4 of 4 items passed, 30 s
   PASS  sdc          21 of 21 items passed, 32 s
   OPEN  ir           0 of 2 items passed, 646 s
           fail drop/VDD: 2.6469 % (at most 0.5), 18.5 mV at clkbuf_leaf_0_clk (20.142, 94.23) [open: tool: ...]
           fail drop/VSS: 2.4693 % (at most 0.5), 17.3 mV at clkbuf_leaf_0_clk (20.142, 93.96) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

A first whole run, four minutes in, failed the crossings check::

   fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

The configuration named both resets as a crossing of the pair, which the views' arcs from the
reset pins used to give. The views now carry no arc on those pins, so the entry matched nothing.
Commit 9e1f46f removes it, and the check passes with the engines' crossings left to the engine's
own run. We stopped that run and started this one.

.. image:: pair-09.png

=================================  =================================  =================================
Figure                             pair-08                            pair-09
=================================  =================================  =================================
levels (the engine's own run)      pass (signoff-09)                  pass (signoff-10)
crossings                          pass (resets as a crossing)        pass (none at this level)
worst setup with the views, SS     +25.4 ps (ray_out_ready)           +23.0 ps (ray_out_ready)
worst output setup, SS             not recorded                       +28.4 ps (ray_out_data[78])
worst hold                         +37.0 ps                           +35.9 ps
IR, sign-off's one-node draw       2.66%, 2.48%                       2.65%, 2.47%
``make pair-ir`` (pair's grid)     0.360%, 0.374%                     0.363%, 0.377%
power, both engines, TT            253.7 mW                           252.2 mW
DRC beyond stock rules, router     0, 0                               0, 0
=================================  =================================  =================================

``make pair-flat-timing`` on the same pair (both engines' final netlists and parasitics) agrees
with the views within 0.5 ps: seam +56.6 ps with the views and +57.0 ps flat at SS (data), +72.8
and +73.2 ps (ready); the pair's chain ports +22.3 ps and more; scan ports +141.0 ps and more at
SS; hold +36.3 ps and more at FF; the modelled mean clock arrival within 3.3 ps of the flat
registers'. The seam's setup at SS fell from +83.0 ps on pair-08, since the engine's clock to
``ray_out_data[78]`` and the neighbour's input arc of that bit both grew with the engine's new
placement (runs/margin-01, "Chain outputs").

``make pair-ir`` on the watts of this run (``make pair-ir-loads RECORD=pair-09``, written to
runs/pair-09-loads.tsv, which the test command now reads) reads 0.363% on VDD and 0.377% on VSS
of the pair's own grid, and ``make pair-ir-test`` fails on both of its bad inputs as it must. The
drop map of VDD under sign-off's one-node draw:

.. image:: pair-09-vdd.png
