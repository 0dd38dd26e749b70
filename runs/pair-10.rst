pair-10: whole sign-off run of the abutment level on the engine of signoff-11
=============================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` around
the engine of runs/signoff-11, with the pair's constraints and windows generated again from that
engine's views (commit 281df66). The run took 34 minutes and ended ``SIGNOFF OPEN``
with 27 checks passed and IR open on its 'tool:' row of signoff/pending. It wrote the pair's rows
of runs/signoff.csv. Pair DEF md5 5066e1bd....

.. code-block:: text

   PASS  slack        36 of 36 items passed, 24 s
   PASS  crossings    4 of 4 items passed, 60 s
   PASS  sdc          21 of 21 items passed, 63 s
   PASS  bench        11 of 11 items passed, 212 s
   OPEN  ir           0 of 2 items passed, 759 s
           fail drop/VDD: 2.6669 % (at most 0.5), 18.7 mV at clkbuf_leaf_1_clk (20.466, 141.21) [open: tool: ...]
           fail drop/VSS: 2.4526 % (at most 0.5), 17.2 mV at clkbuf_leaf_0_clk (20.034, 92.88) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2035 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vega_pair (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

With the block of chain delays and port windows written from the engine of release 1.2, the
first ``make pair`` on the new engine built, but ``make pair-chain-delays`` failed on both
generated files and ``make pair-flat-timing`` failed its mean-arrival check by 9.3 ps at SS and
6.7 ps at FF: the engine's mean clock arrival had moved with its new tree. ``make
pair-chain-delays-write`` wrote the block again, and the pair was rebuilt from it.

.. image:: pair-10.png

=================================  =================================  =================================
Figure                             pair-09                            pair-10
=================================  =================================  =================================
levels (the engine's own run)      pass (signoff-10)                  pass (signoff-11)
worst setup with the views, SS     +23.0 ps (ray_out_ready)           +22.1 ps (ray_in_kind[0])
worst output setup, SS             +28.4 ps (ray_out_data[78])        +37.0 ps (ray_in_ready)
worst hold                         +35.9 ps                           +35.6 ps (ring_in_valid, FF)
IR, sign-off's one-node draw       2.65%, 2.47%                       2.67%, 2.45%
``make pair-ir`` (pair's grid)     0.363%, 0.377%                     0.382%, 0.401%
power, both engines, TT            252.2 mW                           253.4 mW
DRC beyond stock rules, router     0, 0                               0, 0
bench subset cycles (chain)        55,821 and 40,050                  55,821 and 40,050
=================================  =================================  =================================

``make pair-flat-timing`` on the same pair (both engines' final netlists and parasitics) agrees
with the views within 1.2 ps: seam +118.9 ps with the views and +119.5 ps flat at SS (data),
+74.8 and +75.2 ps (ready); the pair's chain ports +21.2 ps and more; scan ports +115.0 ps and
more at SS; hold +35.9 ps and more at FF, the seam's own at least 68.9 ps; the modelled mean
clock arrival within 3.8 ps of the flat registers'.

``make pair-ir`` on the watts of this run (``make pair-ir-loads RECORD=pair-10``, written to
runs/pair-10-loads.tsv, which the test command now reads) reads 0.382% on VDD and 0.401% on VSS
of the pair's own grid, worst at the clock leaf buffer ``clkbuf_leaf_1_clk`` in the channel.
``make pair-ir-test`` failed on its second bad input until its expected message named any leaf
buffer of ``clk`` rather than ``clkbuf_leaf_0_clk``: without the channel's M5 strap the pair's
grid now drops 0.771% at ``clkbuf_leaf_1_clk``, beside it. With that change it fails on both
bad inputs as it must. The drop map of VDD under sign-off's one-node draw:

.. image:: pair-10-vdd.png
