signoff-09: whole sign-off run of the engine with the port buffers at their pins
================================================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built at 8 threads in
the project's folder with the flow of commit 81bb54b: the RTL of signoff-08; the keep-outs above
and below the bank columns leave the two rows along the core edge to the port buffers; clock
gates are moved to their registers with the cells that drive only their enable; the ECO puts
the cells on the latest path to every chain output in SLVT and moves a register clock pin with
more than 65 ps of slew at SS to the nearest sibling leaf (runs/port-04). Finished DEF md5
4a0bcf43..., database sha256 90ea273ad52c.... The run took 28 minutes and ended ``SIGNOFF PASS``
with 28 checks passed and six not applicable. It wrote the engine's rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 1135 s
           note: not a full proof: 725 of 103823 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 1621 s
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1700 s
   PASS  sdc          21 of 21 items passed, 1700 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the layout without the clock-slew step (commit 978d0d6) ended ``SIGNOFF FAIL``
on the clocks check alone, with every other check passing::

   fail slew/func/TT: 71.534 ps (at most 60), u_projector.u_voxel_window.g_parity[0].g_group[0].g_row[3].g_slot[1].entry[20]$_DFF_P_/CLK; 2 of 34084 pins over

The tree builder had hung those two flops on a leaf 33 um away. ``flow/clock_slew.tcl`` moves
them to the sibling leaf nearest to them; nothing else of the layout changed (the same ECO
rounds, setup and hold).

.. image:: signoff-09.png

================================  ==========================  ==========================
Figure                            signoff-08 (91804b7)        signoff-09 (81bb54b)
================================  ==========================  ==========================
setup at SS, hold                 +8.5 ps, +7.5 ps            +3.7 ps, +8.5 ps
port registers from the mean, SS  25.4 ps                     29.4 ps (limit 35.45)
largest clock slew at TT          55.1 ps                     46.1 ps
IR drop, VDD and VSS              1.85%, 1.96%                1.84%, 1.93%
power at TT, workload             127.0 mW                    126.8 mW
placed cells (sign-off's count)   152,095                     150,630
utilization                       72.7%                       72.3%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
================================  ==========================  ==========================

The setup margin is thinner: the worst path is again the classifier's hit decision, from
``middle_win_hi[7]`` to ``middle_data[49]``, across the die. It met setup by 3.7 ps here against
a margin of 10 ps that the ECO aims for, and the ECO's own timing read +0.4 ps.

The drop map of VSS (worst square 13.5 mV at ``u_banks.u_image1``) is ``signoff-09-vss.png``,
drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: signoff-09-vss.png

The project's checks on the same layout: clock insertion 333.6 to 373.2 ps at SS with 39.5 ps of
skew (``make clock-tree STAGE=finish``; 257.7 to 293.7 ps and 36.0 ps at TT, 216.6 to 252.9 ps
and 36.4 ps at FF), SLVT 11.4% (``make check-cells STAGE=finish``), 16 chains flushed (``make
scan-shift STAGE=finish``), the four-state reset check on the RTL and the netlist (``make
reset-check STAGE=finish``), equivalence in both jobs (35.5 s and 35.1 s at 2 threads beside this
run), the route check (no router violation, setup 0 ps and hold +8.6 ps in the ECO's own timing
as the check rounds it), and the views compared with the layout's own timing (``make views``:
every arc within 1.43 ps at SS, 1.03 ps at TT and 0.85 ps at FF but the three bounded inputs,
listed in signoff/pending).
