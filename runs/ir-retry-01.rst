ir-retry-01: sign-off's IR check on the pair once more
======================================================

``signoff run signoff/vega_pair.toml -j 8 --only ir`` with signoff 1.6d, on 2026-12-26, on the
finished layout of runs/pair-10 (pair DEF md5 5066e1bd..., engines of signoff-11), in a folder of
its own. It was run because the machine's notice asked that every 'tool:' row be tried again.
It took 223 s for the check.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 223 s
         fail drop/VDD: 2.6669 % (at most 0.5), 18.7 mV at clkbuf_leaf_1_clk (20.466, 141.21)
         fail drop/VSS: 2.4526 % (at most 0.5), 17.2 mV at clkbuf_leaf_0_clk (20.034, 92.88)
         note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 396 points of power.sources

The figures equal pair-10's. The check's script still gives each engine its whole power
(0.12669 W each for ``u_north`` and ``u_south``) as one instance power, so the row
``vega_pair:ir:drop/*`` stays a 'tool:' row, and ``make pair-ir`` (pair-10: 0.382% and 0.401%)
still stands in for it. Nothing else was run in this folder.
