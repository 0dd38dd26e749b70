signoff-07: whole sign-off run of the engine with the port buffers given back
============================================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built at 8 threads with
the flow of commit a4a0e93: the RTL and flow of signoff-06, and before sizing a port buffer at
the pin of each of the 17 chain ports that timing-driven global placement had left without one,
with the clock ports left to the tree (runs/cts-04, trial T6). The layout was built in a separate
work tree whose engine inputs equal a4a0e93's; ``make finish`` on a4a0e93 found every stage
current on it (finished DEF md5 254d56d4...). The run took 42 minutes and ended
``SIGNOFF PASS`` with 28 checks passed and six not applicable. It wrote the engine's rows of
runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1827 s
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  clocks       16 of 16 items passed, 2544 s
   PASS  sdc          21 of 21 items passed, 2544 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-07.png

================================  ==========================  ==========================
Figure                            signoff-06 (b7c8ec0)        signoff-07 (a4a0e93)
================================  ==========================  ==========================
setup at SS, hold                 +17.1 ps, +9.4 ps           +8.2 ps, +7.5 ps
port registers from the mean, SS  25.3 ps                     25.2 ps
largest clock slew at TT          52.3 ps                     55.1 ps
IR drop, VDD and VSS              1.85%, 1.96%                1.85%, 1.96%
power at TT, workload             127.3 mW                    126.9 mW
placed cells (sign-off's count)   148,221                     152,010
utilization                       72.3%                       72.6%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
================================  ==========================  ==========================

Setup at SS is 8.9 ps less than on signoff-06 and still met in both modes; the worst path is
in ``build/signoff/vega_sqs/timing/func/SS/setup.rpt`` of the run.

The drop map of VSS (worst square 13.7 mV at ``u_banks.u_image1``) is ``signoff-07-vss.png``,
drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: signoff-07-vss.png

The project's checks on the same layout: clock insertion 332.9 to 383.9 ps at SS with 51.0 ps of
skew (``make clock-tree STAGE=finish``: insertion over 380 ps and listed in signoff/pending; TT
and FF meet, skew meets at every corner), SLVT 12.0% and utilization 72.6%
(``make check-cells STAGE=finish``), 16 chains flushed (``make scan-shift STAGE=finish``),
the four-state reset check on the RTL and the netlist (``make reset-check STAGE=finish``), the
route check (no router violation, setup +10 ps and hold +9.2 ps in the ECO's own timing), and
the views compared with the layout's own timing (``make views``: misses on the three bounded
inputs and on 12 and 14 ``ray_out_data`` arcs at SS, up to 8.9 ps, listed in signoff/pending;
on signoff-06 those arcs differed by up to 55.8 ps).
