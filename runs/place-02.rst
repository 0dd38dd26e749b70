place-02: timing-driven placement
=================================

The reset change of commit 17bd028 touched four flops and four gates, but the whole placement
moved with it, and the flow that had closed before ended at -8.9 ps after the ECO. The worst
paths at detailed routing were:

- ``u_projector.u_group_former.hold_geometry[1]`` (-60.3 ps), read through the four-entry output
  FIFO of the entry transform, a chain of AO33 and AO331 gates;
- ``u_geometry.u_entry_transform.stage3_data[72]`` (-56.8 ps), the residual product of a
  backprojection ray;
- ``u_ports.u_residual_unit.low_product[35]`` (-52.5 ps), the tail's residual product.

After the ECO the worst was ``u_ports.u_classifier.middle_data[6]`` (-6.4 ps after two more ECO
rounds). Its path left the hit test through ten inverters in series (about 180 ps), which repair
had inserted along a long wire, before the enable of the middle stage's 80 registers. The
placer ran without timing (``GPL_TIMING_DRIVEN = 0`` since the first flow), so nothing kept the
two ends of such paths together.

We turned timing-driven placement on and ran the same commit again (scratch folders f2 and f3,
6 threads each). The picture is the placement of f3 (``runs/place-02.png``): the bank columns
are unchanged, and the logic between them looks the same at this scale.

=========================  ============  ============  ======
Figure                     f2 (off)      f3 (on)       unit
=========================  ============  ============  ======
setup WNS, placement       -1006.1       -303.0        ps
setup WNS, clock tree      -128.3        -72.6         ps
setup WNS, global route    -72.9         -4.0          ps
setup TNS, global route    -39.7         -0.007        ns
setup WNS, detailed route  -60.3         +1.8          ps
hold WNS, detailed route   -3.6          +7.6          ps
setup WNS, ECO             -8.9          +9.5          ps
setup TNS, ECO             -0.83         0             ns
hold WNS, ECO              +2.8          +9.2          ps
cell area after the ECO    38,080        38,692        um2
=========================  ============  ============  ======

Timing-driven placement is committed in flow/config.mk. The ECO stage now also repeats its round
up to three times while setup or hold is negative (f2 went from -8.9 to -6.4 ps in a second
round); on f3 one round is enough. Figures come from ``make timing`` at each stage, SS corner,
flow constraints.
