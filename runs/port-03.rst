port-03: port buffers given back before sizing (not kept)
==========================================================

Trial of commit 91be58c, built at 6 threads in a separate work tree (same flow and RTL as
signoff-06 otherwise). Timing-driven global placement rebuffers long nets and takes the port
buffer from 17 chain ports of the engine (``ray_in_data[12]``, ``[14]``, ``[15]``, ``[32]`` to
``[34]`` and others, and four ``ray_out_data`` bits), so their seam nets hang on drivers 27 to
100 um from the pins. The trial gave each such port a buffer at its pin again before sizing and
kept every port net from repair (19 buffers added, 279 port nets kept).

===========================================  ===================  ===================
Figure                                       signoff-06 layout    port-03 layout
===========================================  ===================  ===================
setup, hold in the ECO's timing              +11 ps, +9.5 ps      +10 ps, +8.6 ps
router violations                            0                    0
clk insertion at SS (latest register)        387.2 ps             431.6 ps
clk skew at SS, TT, FF                       55.3, 57.3, 57.5 ps  66.1, 62.4, 62.0 ps
seam data setup at SS, views and flat        +8.0, +15.5 ps       +40.0, +40.4 ps
pair slew at ``u_south/ray_in_data[78]``     299 ps (limit 271)   within its limit
===========================================  ===================  ===================

The seam figures of port-03 come from ``make pair-flat-timing`` with the chain delays of the
signoff-06 views, and the slew from ``signoff run signoff/vega_pair.toml --only electrical``,
which passed every item. The pair's own chain ports were not judged on this layout, since their
delays were not derived again from its views.

The port buffers do what they were meant to do: the seam nets are short again, the slew misses
are gone and the views agree with flat timing within 0.4 ps. The stock clock tree drew a worse
tree on this placement, over the insertion limit by 51.6 ps and over the skew limit at every
corner, and the tree's draw, not the port buffers, decides that. The flow keeps the layout of
signoff-06 (33a869e reverts the change); the port buffers should come back together with a
clock tree that does not move 60 ps between layouts of the same RTL.
