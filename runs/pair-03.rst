pair-03: whole sign-off run of the abutment level on the release engine
=======================================================================

``signoff run signoff/vega_pair.toml -j 10 --record`` on the pair built by ``make pair`` around
the engine of runs/signoff-05 (layout of 1a126d6), with the chain delays of the engine's new
views, M9 straps at the engine's 2.0 um width and the feed at the engines' pad footprints. The
run took 45 minutes and ended ``SIGNOFF FAIL`` with 23 checks passed, drc failed and four checks
open on rows of signoff/pending. It wrote the pair's rows of runs/signoff.csv. A first run of the
same layout stopped when the disk filled; the pending rows of the pair were written from the
figures it had printed before that, and this run confirmed them.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  lvs          7 of 7 items passed, 1119 s
   OPEN  ir           0 of 2 items passed, 783 s
   OPEN  slack        27 of 36 items passed, 20 s
   OPEN  electrical   9 of 13 items passed, 20 s
   OPEN  sdc          19 of 21 items passed, 43 s
   FAIL  drc          3 of 4 items passed, 2122 s
           fail rule/M4.W.3: 3404 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (531.53, 141.60) in vega_pair ...
   SIGNOFF FAIL vega_pair (not signed off): 23 passed; failed: drc; open: ir, slack, electrical, sdc

.. image:: pair-03.png

================================  ======================  ======================
Figure                            pair-02                 pair-03
================================  ======================  ======================
levels (the engine's own run)     open                    pass (signoff-05)
mutants, all and control          73.3%, 85.0%            96.7%, 90.0%
seam setup at SS, flat            -8.5 ps (data)          -11.3 ps (data), -23.8 ps (ready)
IR drop VDD, VSS                  3.11%, 1.32%            2.69%, 2.51% (tool row)
DRC                               pass (258 windows)      3,404 M4.W.3 markers (258 windows)
power at TT                       not recorded            253.7 mW
================================  ======================  ======================

The DRC markers lie inside ``u_north`` near its east end, in pairs 0.312 um apart on M4 shapes
0.096 um tall, the width of the bank grid's new M5 straps over the banks' M4 rails. The engine's
own run drew 117 of its 583 windows and passed, so the engine's GDS probably holds the same
shapes in windows that run did not draw. We did not trace them further or run the engine's deck
on other windows (``--seed``) in this release; the row in signoff/pending says so.
