port-01: port buffers at the pins, and the handshake budget
===========================================================

The first abutment run (pair-01) left two faults at the seam between the engines:

- 20 chain nets reached 467 ps of slew at SS. Each engine had placed some port buffers up to
  100 um inside, so the output buffer of one engine drove its own long port wire and the next
  engine's long input wire in series.
- The ready path missed by 80 ps: ``u_south``'s ready register, through its ``ray_in_ready``
  pin, into ``ray_out_ready`` of ``u_north`` and the enables of its output and spare registers.
  Each engine met its own 35% port budget, but the ready path is not registered at the
  receiving pin, so the two halves of 65% each do not fit in one period.

We tried two changes on the RTL of 17bd028 with timing-driven placement, each in a scratch
folder with 5 to 6 threads:

- a hook before detailed placement that puts each port buffer in the row next to its pin and
  keeps it there (``flow/port_buffers.tcl``): 264 buffers, the worst 13 um from its pin;
- half the period on each side for ``ray_in_valid``, ``ray_out_ready``, ``ray_out_valid`` and
  ``ray_in_ready`` (run f5), or for the two ready ports alone (f6).

=========================  ==============  ==============  ==============  ==============  ======
Figure                     place-02 (f3)   f5: buffers,    f6: buffers,    f7: buffers     unit
                                           4 ports at 50%  2 ports at 50%  only
=========================  ==============  ==============  ==============  ==============  ======
setup WNS, clock tree      -72.6           -115.4          -109.0          -53.6           ps
setup WNS, global route    -4.0            -88.8           -61.8           -32.6           ps
setup WNS, routed          +1.8            -85.3           -50.3           -23.6           ps
setup WNS, ECO             +9.5            -42.1           -7.3            +6.3            ps
setup TNS, ECO             0               -21.9           -0.14           0               ns
hold WNS, ECO              +9.2            +2.4            +8.7            +8.9            ps
=========================  ==============  ==============  ==============  ==============  ======

In f5 the worst path was ``ray_in_valid`` into the enable of the input slot's clock gate, whose
gating check comes about 130 ps before the registers' clock; repair spent the rest of the run
there and many unrelated paths stayed open. With only the ready ports at half the period (f6) the
ECO still ended at -7.3 ps. The port buffers alone (f7) cost nothing the ECO could not recover.

We keep the port buffers and return every chain port to 35%. The ready path across the seam is
listed in signoff/pending at the abutment level; closing it needs either a tighter engine than
the ECO reaches today or a change to the ready protocol, which the interface fixes.
