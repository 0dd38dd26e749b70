pair-rules-01: the pair's stages after an engine change
=======================================================

The pair's stock flow runs in ``build/flow/pair/orfs``, and its floorplan rule removes that
folder before it starts, so every result of the later stages goes with it. Each later stage ran
again only when the content of its stamp changed, and the stamp holds the previous stage's
database. Where the floorplan ran again and wrote the same database, placement, clock tree and
both routing stages stayed as they were. The next change of the engine's GDS then ran the pair's finish on a flow folder
without ``5_route.odb``, and it stopped at the fill step.

Commit 63b05aa makes the database of each stage a prerequisite of the next one, from placement
to the GDS. Every stage saves its database when it runs, so a stage that ran, whatever its
result, is newer than the stages after it, and those run again. The stamps stay, so a stage
still runs when its own inputs change.

Commands
--------

All runs used 4 threads, on the engine of signoff-09 as built by the flow of commit 930af94
(engine DEF md5 4a0bcf43). The second engine layout came from the ECO with a setup margin of
12 ps instead of 10 ps: 278 cells swapped to SLVT as before, the rounds ending at -1.4 ps
instead of -0.6 ps, hold +7.9 ps instead of +8.6 ps, engine DEF md5 3d977208, new Liberty views
and the same LEF.

.. code-block:: text

   make pair THREADS=4                                                 # the pair on 4a0bcf43
   make pair THREADS=4                                                 # nothing to do
   make eco finish views-build STAGE=finish THREADS=4 ECO_SETUP_MARGIN=12
   make pair THREADS=4                                                 # every stage, 52 s
   make eco finish views-build STAGE=finish THREADS=4                  # engine back to 4a0bcf43
   make pair THREADS=4                                                 # every stage again

The third ``make pair`` printed these lines, the changed stamps and the stock flow's steps, and
ended with the GDS merge and the picture:

.. code-block:: text

   stage inputs changed: build/flow/pair/synth/inputs.sha
   stage inputs changed: build/flow/pair/floorplan/inputs.sha
   Running synth_odb.tcl, stage 1_synth
   Running floorplan.tcl, stage 2_1_floorplan
   Running macro_place.tcl, stage 2_2_floorplan_macro
   Running tapcell.tcl, stage 2_3_floorplan_tapcell
   Running pdn.tcl, stage 2_4_floorplan_pdn
   stage inputs changed: build/flow/pair/place/inputs.sha
   Running global_place_skip_io.tcl, stage 3_1_place_gp_skip_io
   Running io_placement.tcl, stage 3_2_place_iop
   Running global_place.tcl, stage 3_3_place_gp
   Running resize.tcl, stage 3_4_place_resized
   Running detail_place.tcl, stage 3_5_place_dp
   stage inputs changed: build/flow/pair/cts/inputs.sha
   Running cts.tcl, stage 4_1_cts
   stage inputs changed: build/flow/pair/grt/inputs.sha
   Running global_route.tcl, stage 5_1_grt
   stage inputs changed: build/flow/pair/route/inputs.sha
   Running detail_route.tcl, stage 5_2_route
   Running fillcell.tcl, stage 5_3_fillcell
   stage inputs changed: build/flow/pair/finish/inputs.sha
   Running density_fill.tcl, stage 6_1_fill
   Running final_report.tcl, stage 6_report

The pair's DEF was 32cb9e31 on the second engine and 66957cb3 again on the first, the layout of
pair-08. ``make pair-ir`` then read 0.360% on VDD and 0.374% on VSS, and ``make pair-ir-test``
passed.

The fault itself
----------------

Both engine changes of this run left the pair's netlist as it was (md5 d77a88fd) but changed
the floorplan's database (b8d62e46 and 74e457a7), so every later database changed too, and the
old rules rebuilt every stage as well, on the pair's folder and on a copy of it. To show the
fault, we removed two stamps in that copy, the floorplan's and the finish's. That stands for a
floorplan that runs again and writes the same database, and a changed engine GDS. The floorplan
ran again and wrote the same database (b8d62e46).

=================================  ====================================  ====================================
The same copy, two stamps removed  old rules                             rules of 63b05aa
=================================  ====================================  ====================================
floorplan                          ran, same database                    ran, same database
placement to detailed routing      not run                               run
finish                             stopped in ``6_1_fill``, which found  run, DEF 66957cb3
                                   no ``5_route.odb``
=================================  ====================================  ====================================

Not run: the pair's sign-off, ``make pair-flat-timing`` and the test command. The engine's own
stages keep content stamps alone, though its floorplan also clears the stock flow. A changed
script changes every one of its stamps, and a changed netlist is not expected to leave the
floorplan's database as it was, so those rules were left as they are.

Content stamps instead of dates
-------------------------------

The rules of 63b05aa ran a stage again whenever the database before it was newer, which keys the
stages on dates. The next commit keys them on content again: each pair stage first copies the
saved database and constraints of the stage before it (``build/flow/pair/STAGE/``) into the stock
flow's results under the stock name, so a stage finds its input whatever the floorplan cleared,
and only a changed stamp runs it. On the build of this record, with the stock flow's results
folder removed and the route and finish stamps deleted, ``make pair THREADS=3`` ran detailed
routing from the restored ``5_1_grt.odb`` and the finish from the restored ``5_route.odb`` in 43 s
and wrote the pair's DEF 66957cb3 again.
