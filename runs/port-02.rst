port-02: chain port registers placed at their pins
==================================================

The seam between two engines (runs/pair-02) and the views' clock-to-output on ``ray_out_data``
both suffer from the wire between a chain port register and its pin: the registers stand by the
logic that reads or writes them, and the port buffer at the pin sees 6 to 27 fF of the engine's
own wire. We tried placing the port registers in the rows next to their pins. Before detailed
placement, the port-buffer step traced each ``ray_*`` and ``res_*`` port buffer to the registers
directly behind it (inputs straight to their registers, outputs through at most one inverter),
stacked them inward from the pin's row and legalized: 377 cells moved, with a largest
displacement of 11.2 um in legalization and 1% more wire length by the placer's estimate.

Both runs start from the same RTL (096f8da) and the grid of 114a87f, at 8 threads, to the finish
stage (scratch runs g1 and g3):

==========================================  ===============  ===============
Figure at SS                                g1 (committed)   g3 (registers at pins)
==========================================  ===============  ===============
setup after the ECO                         +8.0 ps          -14.0 ps (TNS -1.3 ns)
hold after the ECO                          +9.1 ps          +7.7 ps
clk at the registers, extracted             326.7-376.5 ps   331.1-404.2 ps
clk skew                                    49.8 ps          73.2 ps
largest clock slew at a register            56.2 ps          138.7 ps
router violations                           0                0
==========================================  ===============  ===============

The worst setup ends were the classifier's ``middle_data`` registers, which take the words of
the input slots, now at the north edge (-14.0 ps on ``middle_data[30]``). The tree also grew by
28 ps, and its largest clock slew reached 139 ps at SS, against sign-off's 60 ps at TT. We did
not trace that slew to its net. We kept the committed placement, so the seam and the views'
``ray_out_data`` arcs stay open in signoff/pending with their figures. The change was not
committed.
