signoff-11: whole sign-off run of the engine with the mended RTL
================================================================

The RTL of commit 5bbd1f6 keeps the marker that a TIMEOUT in DRAIN used to drop, leaves residual
words of an abandoned subset out of the next subset's count, holds a backprojection read off a
bank that a capture holds, and keeps the ring crossing's core side idle while ``ring_rst_n`` is
low and without an answer for a request lost to a ring reset. The layout was built anew at 8
threads from synthesis with the flow of commit 1d5c51a, which is that of release 1.2 (23a61ca),
and then signed off with ``signoff run signoff/vega_sqs.toml -j 10 --record`` in the project's
folder. Finished DEF md5 38cb62bd.... The run took 42 minutes and ended ``SIGNOFF PASS`` with
28 checks passed and six not applicable. It wrote the engine's rows of runs/signoff.csv.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 201 s
   PASS  slack        36 of 36 items passed, 981 s
   PASS  rtl          7 of 7 items passed, 1149 s
           note: not a full proof: 702 of 103847 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1897 s
   PASS  mutants      2 of 2 items passed, 2177 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  sdc          21 of 21 items passed, 2524 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-11.png

Build
-----

======================  ==================  ==================
Stage                   release 1.2 (F)     this build
======================  ==================  ==================
synthesized cells       117,594             115,979
placement, setup        -344.5 ps           -230.9 ps
global routing          +11.6 ps            -63.8 ps
detailed routing        +3.0 ps             +1.9 ps
ECO, setup and hold     +15.3, +10.0 ps     +15.4, +8.5 ps
======================  ==================  ==================

Placement is timed with ideal clocks before any repair. At global routing the worst paths ended
at the voxel registers of lanes 4 and 7 (``u_projector.g_lane[7].u_lane.voxel_high[11]``, -63.8
ps, 468 ps of TNS on few endpoints), which the router's repair and the ECO lifted; the RTL of the
lanes did not change, so the difference comes from the netlist that the new RTL gave. The ECO
reached its aim of 15 ps. Its clock step found no larger buffer that made the latest pin earlier,
which stands at 375.4 ps at SS.

Sign-off
--------

================================  ==========================  ==========================
Figure                            signoff-10 (release 1.2)    signoff-11
================================  ==========================  ==========================
setup at SS, func                 +22.3 ps                    +16.5 ps
setup at SS, shift                +231.1 ps                   +227.3 ps
hold (FF)                         +8.8 ps                     +8.3 ps
port registers from the mean, SS  12.8 ps (limit 35.45)       16.7 ps
largest clock slew at TT          48.3 ps                     46.7 ps
IR drop, VDD and VSS              2.18%, 1.93%                2.11%, 1.94%
power at TT, workload             126.1 mW                    126.7 mW
placed cells (sign-off's count)   150,099                     148,372
synthesized cells                 117,594                     115,979
utilization                       72.4%                       72.4%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.7%, 99.2%
DRC beyond stock rules, LVS       0, clean                    0, clean
bench subset cycles               55,749                      55,749
================================  ==========================  ==========================

The worst setup path at SS is again the entry transform's multiply stage, from
``u_geometry.u_entry_transform.stage2_scale[2]`` to ``stage3_data[29]`` (+16.5 ps), one of the
classes that the ECO lifts to its aim. The ring crossing's request words reach the control's read
register at +103.4 ps. Hold is worst at FF (+8.3 ps). The mutant check leaves the six survivors
that doc/verification.rst explains, and the bench's twelve runs pass with the same subset figures
as before (55,749 and 50,387 cycles).

The drop of VDD is worst at a cell near x = 327 um (14.7 mV), drawn by ``scripts/drop_map.py``
from ``ir/VDD.voltage.csv``:

.. image:: signoff-11-vdd.png

The project's checks on the same layout: clock insertion 333.4 to 375.4 ps at SS with 42.0 ps
of skew (``make clock-tree STAGE=finish``; 256.8 to 299.1 ps and 42.2 ps at TT, 212.6 to 258.4 ps
and 45.8 ps at FF), SLVT 10.9% (``make check-cells STAGE=finish``), 16 chains of 34,092 scan
flops flushed (``make scan-shift STAGE=finish``), the four-state reset check on the RTL and the
netlist, equivalence in both jobs (36.4 s and 38.1 s), ``equivalence-test-port`` (its
difference found in 305.6 s), the route check, ``make powerup-check``, the views against the
layout's own timing (``make views``: every arc within 1.38 ps at SS, 1.07 ps at TT and 0.84 ps at
FF, no arc on the three unclocked inputs, whose figures at SS of 172.6 ps for ``rst_n``, 219.0 ps
for ``ring_rst_n`` and 543.2 ps for ``scan_en`` lie within the engine's shares of 300, 400 and
650 ps), and the ``-test`` targets of the views, the clock tree and the cell check.
``equivalence-test`` found its changed gate (an OR2 of the update unit made an AND2) in 527 s
at 8 threads.

The insertion limit of 380 ps is met with 4.6 ps to spare, against 17.4 ps on release 1.2.
