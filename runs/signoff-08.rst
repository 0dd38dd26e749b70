signoff-08: whole sign-off run of the engine with the clock buffers sized up in the ECO
=======================================================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built at 8 threads with
the flow of commit 91804b7: the RTL and flow of signoff-07, and in each ECO round the clock
buffers above the latest clock pins of ``clk`` sized up on extracted wires (runs/cts-05, trial
C4). The layout was built in a separate work tree whose engine inputs equal 91804b7's; ``make
finish`` on 91804b7 found every stage current on it (finished DEF md5 afb841d1..., database
sha256 7f6c671272e0...). The run took 38 minutes and ended ``SIGNOFF PASS`` with 28 checks passed
and six not applicable. It wrote the engine's rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 861 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1749 s
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  clocks       16 of 16 items passed, 2291 s
   PASS  sdc          21 of 21 items passed, 2292 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-08.png

================================  ==========================  ==========================
Figure                            signoff-07 (a4a0e93)        signoff-08 (91804b7)
================================  ==========================  ==========================
setup at SS, hold                 +8.2 ps, +7.5 ps            +8.5 ps, +7.5 ps
port registers from the mean, SS  25.2 ps                     25.4 ps
largest clock slew at TT          55.1 ps                     55.1 ps
IR drop, VDD and VSS              1.85%, 1.96%                1.85%, 1.96%
power at TT, workload             126.9 mW                    127.0 mW
placed cells (sign-off's count)   152,010                     152,095
utilization                       72.6%                       72.7%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
================================  ==========================  ==========================

The drop map of VSS (worst square 13.7 mV at ``u_banks.u_image1``) is ``signoff-08-vss.png``,
drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: signoff-08-vss.png

The project's checks on the same layout: clock insertion 333.0 to 375.9 ps at SS with 42.9 ps of
skew (``make clock-tree STAGE=finish``; 258.8 to 297.5 ps and 38.7 ps at TT, 215.8 to 257.6 ps
and 41.8 ps at FF: every corner meets 380 ps and 60 ps, and the row clock_insertion of
signoff/pending is removed), SLVT 12.0% (``make check-cells STAGE=finish``), 16 chains flushed
(``make scan-shift STAGE=finish``), the four-state reset check on the RTL and the netlist
(``make reset-check STAGE=finish``), equivalence in both jobs (32.9 s and 30.6 s), the route
check (no router violation, setup +10 ps and hold +8.5 ps in the ECO's own timing), and the
views compared with the layout's own timing (``make views``: misses on the three bounded inputs
and on 13 and 14 ``ray_out_data`` arcs at SS, up to 8.9 ps, listed in signoff/pending).
