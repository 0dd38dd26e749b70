margin-01: setup margin at its causes
=====================================

Release 1.1 met setup by +3.7 ps at sign-off and +0.4 ps in the ECO's own timing (runs/signoff-09),
against an ECO aim of 10 ps. We rebuilt that flow first (commit 572030f, 8 threads), which gave
the same figures, and then took the classes of paths in order of slack. Every build below ran the
whole flow from synthesis at 8 threads in the project's folder. Sign-off figures come from
``signoff run signoff/vega_sqs.toml --only slack``, and the class figures at sign-off from the
same timer on sign-off's own layout and SS parasitics (the worst endpoint of each class among the
3,000 worst).

Builds
------

=======  =====================================================  =========  ========  ========  ===============  ===============  ================================
Build    RTL and flow                                           placement  glob.     detailed  ECO setup, hold  sign-off setup,  clock at SS (insertion, skew,
                                                                           routing   routing                    hold             slew)
=======  =====================================================  =========  ========  ========  ===============  ===============  ================================
base     572030f (release 1.1)                                  -338.2     -66.9     -39.1     +0.4, +8.6       +3.7, +8.5       333.6 to 373.2, 39.5, n/a
A        8d0d625: offers for the middle, output and residual    -317.2     -8.2      +2.2      +10.7, +8.1      +12.3, +6.4      not measured
         unit
B        59b8696: offer for the middle alone, weight byte,      -347.9     -21.7     +24.7     +14.0, +6.6      +18.1, +6.5      340.3 to 428.7, 88.5, 116.9
         divider borrows
B'       B with the clock slew guard and the routed tree's      -347.9     -21.7     +24.7     +25.3, +9.4      not run          327.9 to 376.6, 48.7, 65.3
         slew aim (8ea4682, e725fb2)
C        e725fb2: B' with the registered marker release and     -344.5     +5.7      -14.1     +10.6, +9.0      not run          448.6 to 499.4, 50.8, 53.6
         free spare (6af61a1)
D        f5432d2: C with the tree of SLVT buffers               -344.5     +11.6     +3.0      +10.9, +9.9      +16.2, +8.7      325.5 to 364.1, 38.5, 59.6
D15      D with the ECO's setup aim at 15 ps (e8e7595)          as D       as D      as D      +15.2, +10.1     +22.4, +8.7      325.5 to 364.1, 38.6, 59.8
R        D15 with a placement density of 0.69 instead of 0.70   -326.7     -6.8      +4.0      +15.6, +8.4      +19.9, +8.2      327.5 to 382.0, 54.5, 57.5
F        23a61ca: D15 with the chain outputs repaired against   -344.5     +11.6     +3.0      +15.3, +10.0     see signoff-10   326.7 to 362.6, 35.9, 59.7
         360 ps in the ECO
=======  =====================================================  =========  ========  ========  ===============  ===============  ================================

Figures in ps. Placement is timed with ideal clocks before any repair, so its figures show where
the logic is deep or far, not what the layout will meet. Shift mode reads over 1.6 ns of setup on
every build. The base build gave the same layout as release 1.1.

Classes
-------

Worst endpoint of each class in ps, in the base build and in D (the flow's aim still at 10 ps):

================================  ========  ========  ========  ========  ========  ========  ========  ========
Class                             base      base      base      base      D         D         D         D
                                  place     route     ECO       sign-off  place     route     ECO       sign-off
================================  ========  ========  ========  ========  ========  ========  ========  ========
classifier hit decision           -338.2    -7.1      +0.4      +3.7      +29.1     >+60      >+60      >+60
residual unit multiplier          -171.8    -28.8     +1.7      +7.2      -8.4      +16.6     +17.8     +25.9
divider remainder stages          -126.6    -39.1     +2.7      +9.8      -12.2     +34.5     +39.2     +46.1
lanes' partial sums               -77.9     -36.9     +1.9      +8.0      -24.3     +22.3     +22.4     +27.1
================================  ========  ========  ========  ========  ========  ========  ========  ========

Where a class has no endpoint among the 3,000 worst, the table gives the bound (">+60").

Classifier hit decision
-----------------------

The middle register of the classifier spans the north ray pins, and its load enable (word_take)
waited for the hit test, a three-operand compare of the bin with the entry's window::

   base, sign-off  +3.7 ps  u_ports.u_classifier.middle_win_hi[7] to u_ports.u_classifier.middle_data[49]

Repair could not shorten a die-wide enable behind a compare, so every ECO of release 1.1 ended on
this path. Commit 8d0d625 takes the next word when the path that a miss would take is open (a free
spare register, or room in the tail's residual unit), hit or not, since a hit leaves for the hit
FIFO in any case. Its first version also loaded the output register and the residual unit on the
offer; the review of the change (doc/design_review.rst, rows F1 to F4) showed that this starved
retired hits and broke two unit benches, so 73ee93f keeps the offer for the middle register alone.
That version let a retired hit fill the spare in the cycle in which a hit left, which cost the
pair bench's downstream engine 1,982 cycles a subset (57,801); 6af61a1 lets a retired hit take
only an open output register. The same commit registers both cycles of the marker's release
condition, whose empty flags from across the die had become the deepest path into the take at
placement (-347.9 ps in build B, from u_geometry.u_entry_transform.stage1_bp to middle_data).
After the change the hit reaches only valid bits and the hit FIFO's push, and no path of the
class is among the 3,000 worst after routing.

Residual unit multiplier
------------------------

``valid_low`` chose the low or high byte of the weight in front of the 33 x 9 multiplier::

   base, sign-off  +7.2 ps  u_ports.u_residual_unit.valid_low to u_ports.u_residual_unit.low_product[32]

Commit 0ae5536 loads the byte into a register a cycle ahead (the low byte from the input stage,
then the high byte), so the multiplier starts from flops.

Divider remainder stages
------------------------

Each radix-4 stage compared the partial remainder with d, 2d and 3d and subtracted all three, so
every remainder bit drove six carry chains::

   base, sign-off  +9.8 ps  u_update.lanes[1].u_divider.stage_divisor3[7][4] to u_update.lanes[1].u_divider.stage_remainder[8][13]

Commit 59b8696 takes each comparison from the borrow of its own subtraction, three chains a
stage. The function is the same bit for bit, and the update unit's latency is unchanged.

Lanes' partial sums
-------------------

The lanes' two 17 x 6 products of the interpolation fraction were not changed. A third multiply
stage would add one cycle to every group, 284 cycles a subset in the worst case of the cycle
budget, against a margin of 251 cycles (55,749 of 56,000). With the classifier fixed, repair
takes the class to +22.4 ps in the ECO of build D, and it is no longer among the limiting classes.

Clock tree
----------

Builds B and C showed that the tree did not survive a change of placement either:

- B: the tools' routed-tree repair kept rounds that raised the clock slew from 67.4 to 73.4 ps
  at SS, the insertion cap then sized 326 buffers and the slew step moved 206 pins back and forth
  between loaded siblings; the ECO's rounds fell to -19.3 ps of setup and -44.7 ps of hold, and
  the finished tree read 428.7 ps of insertion and 98.5 ps of slew at TT. Commit 8ea4682 moves a
  pin only to a sibling nearer to it than its own leaf, and e725fb2 has the routed-tree repair
  judge its rounds by a slew of 55 ps as well (B').
- C: the tree builder took RVT buffers instead of SLVT (2,178 of them), and the tree step gave
  471.6 to 519.9 ps of latency. Commit f5432d2 gives it the SLVT buffers as its list (D: 322.5 to
  358.8 ps at the tree step, no step of the insertion cap taken).

ECO aim
-------

After these changes the ECO reached every aim that it was given, and the wall of repaired paths
stood at that aim: 10.7, 10.6 and 10.9 ps against 10 ps, 15.2 ps against 15 ps. Sign-off then read
1.6 to 5.3 ps more than the ECO (it read 4 ps less on runs/signoff-05). With the aim at 10 ps,
build D met the specification's +15 ps at sign-off by 1.2 ps; e8e7595 sets the aim to 15 ps, the
sign-off figure itself, which cost 2,348 cells and kept the SLVT share at 10.2%. We do not count
the aim as a fix of any class: the fixes above are what let the repair reach it.

Placement change
----------------

Build R is D15 with one change that has nothing to do with the paths above: the global placement
density of 0.69 instead of 0.70 (``PLACE_DENSITY`` on make's command line, with the placement
stamp removed). Its placement, tree and routes all differ from D15's. The setup margin held: the
ECO ended at +15.6 ps and sign-off read +19.9 ps, hold +8.2 ps. The clock tree did not quite:
the tree step gave 338.8 to 368.2 ps, the ECO's insertion cap stopped at 379.5 ps because no
larger size of the latest leaves or the two buffers above them made a pin earlier, and the
routes of the round took the latest pin to 382.0 ps at SS, 2.0 ps over the limit. A trial in
which the ECO ran further rounds while the latest pin was over 380 ps left it at 382.0 ps in
each of them, so it was not kept. The insertion limit therefore still rests on a tree whose
latest pins come within 20 ps of the limit on some placements (README, weaknesses).

Chain outputs
-------------

Build D15 passed the engine's own checks, but the pair built on it missed setup at its output
``ray_out_data[78]`` by 1.8 ps at SS (flat) against the neighbour's views: the neighbour's input
arc for that bit had grown from -25.5 to +20.4 ps and the engine's clock-to-output from 550.9 to
604.6 ps, through an INVx1 that drove the long wire to the port buffer, while the engine's own
35% budget left the path 106.8 ps. Build F has the ECO's rounds repair the chain outputs against
360 ps outside (sign-off and the views keep 248.15 ps); the pair's flat timing then reads +28.6 ps
at that output and +56.6 ps across the seam at SS.

Worst paths at sign-off in build D::

   setup/func/SS  +16.2 ps  u_geometry.u_entry_transform.stage2_scale[3] to u_geometry.u_entry_transform.stage3_data[29]
   hold/func/FF   +8.7 ps   u_ports.u_classifier.middle_data[57] to u_ports.u_classifier.middle_data[46]/SI

Not run on builds A to R: the whole sign-off, the views and the pair. Build A's clock tree was
not measured before the build folder was reused. Build F is the layout of release 1.2, whose whole
sign-off is runs/signoff-10.
