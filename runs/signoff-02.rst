signoff-02: the supply grid over the banks, tried against the drop limit
========================================================================

signoff-01 found the static drop at 4.7% (VDD) and 6.6% (VSS) against 2.5%, with the worst
points in the SRAMs. The cells themselves stay under 2.2%. Sign-off's current file
(``ir/VSS.current.csv``) shows where an image bank's current goes: down its M4 rails into the
0.12 um M5 straps of the bank grid, along them to the one M6 pair in four that crosses the bank,
through a single M6 to M7 via stack (4.2 mA), and then along M7 and a 1.6 um M8 strap (3 to
4.4 mA over 13 um) to the nearest M9 strap.

We ran ``signoff run --only ir`` on four layouts of the same RTL (17bd028, port buffers at the
pins), each built from scratch in a folder of its own with 6 threads. The runs that ended in
their IR step took about 22 minutes each; the last two were stopped before it, so that the
whole run of the engine kept enough memory.

=====  ==================================================  =========  =========  ==========
Run    Grid                                                VDD drop   VSS drop   setup, ECO
=====  ==================================================  =========  =========  ==========
f7     as committed: bank M5 0.12 um, one M6 pair in four  4.71%      6.64%      +6.3 ps
f8     bank M5 0.312 um, every second M6 pair              3.31%      3.27%      -9.1 ps
f9     f8, with M8 2.0 um every 10.8 um and M9 2.0 um      not run    not run    -15.6 ps
f10    bank M5 0.312 um only, with the M8 and M9 of f9     not run    not run    -16.3 ps
=====  ==================================================  =========  =========  ==========

Every change to the grid moved the whole placement and routing, and the ECO could not recover
the setup that it lost. In f8, f9 and f10 the worst path ran from the classifier's window
registers through its hit decision into the load unit's ``even_half`` register, 48 ps late in
the capture clock against the launch. The grid that passes the drop limit is therefore not
built yet: it needs the bank straps of f8 and an upper grid about as strong as f9's, together
with a placement that still meets the clock. The committed flow keeps the grid of f7, and the
drop stays open in signoff/pending with the figures of the whole run on that layout
(runs/signoff-03).
