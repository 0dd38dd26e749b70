signoff-05: whole sign-off run of the engine, release layout
=============================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built from commit
1a126d6 at 8 threads (RTL of 096f8da: ready and valid pins from the clock domain only; the bank
grid of 114a87f; reset synchronizers kept together in the scan chains; an ECO that evens out the
routed clock tree and ends with the router's repair of the routed layout). The run took 43
minutes and ended ``SIGNOFF PASS`` with 28 checks passed and six not applicable. It wrote
runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1183 s
   PASS  clocks       16 of 16 items passed, 2550 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 1794 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-05.png

================================  ==========================  ==========================
Figure                            signoff-03 (f8ade43)        signoff-05 (1a126d6)
================================  ==========================  ==========================
setup at SS, hold at FF           +14.9 ps, +6.9 ps           +4.2 ps, +7.0 ps
port registers from the mean, SS  54.7 ps (FAIL)              13.3 ps
clock skew (sign-off), SS         not recorded                40.4 ps
largest clock slew at TT          not recorded                49.6 ps
IR drop, VDD and VSS              4.70%, 6.64% (FAIL)         1.95%, 1.94%
power at TT, workload             126.4 mW                    126.8 mW
placed cells (sign-off's count)   147,436                     150,135
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
================================  ==========================  ==========================

The drop map of VSS (worst square 13.6 mV at ``u_banks.u_image1``) is ``signoff-05-vss.png``,
drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: signoff-05-vss.png

The project's checks on the same layout: clock insertion 354.4 to 394.1 ps at SS with 39.8 ps of
skew (``make clock-tree STAGE=finish``: insertion over 380 ps and listed in signoff/pending; TT
and FF meet), SLVT 11.7% and utilization 72.3% (``make check-cells``), 16 chains flushed
(``make scan-shift``), the four-state reset check on the RTL and the netlist (``make
reset-check``), and the views compared with the layout's own timing (``make views``, misses on
the bounded inputs and ``ray_out_data`` listed in signoff/pending).

Two whole runs before it were stopped: one on the layout of 114a87f found the ring chain ending
on ``u_ring_reset.stage1_n`` (crossings, fixed in d0454c9), and one on the layout of e89f4f8
read setup -3.7 ps at SS on 16 endpoints while the ECO's own timing read +0.4 ps (fixed in
1a126d6, which keeps repairing to the 10 ps margin and ends with the routed repair).
