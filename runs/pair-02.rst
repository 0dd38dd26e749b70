pair-02: the abutment level on the final engine
===============================================

We rebuilt the views and the pair (``make views STAGE=finish``, ``make pair``, ``make
pair-flat-timing``) on the engine built from commit f8ade43 (RTL with the reset bypass
fix, port buffers at the pins, timing-driven placement), and ran sign-off's timing group on the
pair (``signoff run signoff/vega_pair.toml --only timing -j 2``).

.. image:: pair-02.png

Seam and port paths at SS, from ``build/flow/pair/flat/compare.txt`` (ps):

=====================  ======  ======  ======  ======  ==========================================
Check                  Views   Flat    pair-01 views   Path
                       setup   setup   flat
=====================  ======  ======  ======  ======  ==========================================
ready south to north   +2.0    +2.7    -79.6   -80.1   u_south ready register to u_north's
                                                        output registers
ray north to south     -12.3   -8.5    -4.4    -3.3    u_north's output register of bit 71 to
                                                        u_south's input slot
residual south to      +143.5  +144.2  +176.9  +177.2
north
reset across the seam  +247.9  -33.1   -0.1    -285.2  rst_n through u_south's ready gating into
                                                        u_north's output registers
pair outputs           -313.3  +65.2   -350.4  +14.6   views count from the clk pin
pair inputs (hold)     -294.3  +45.3   -275.2  +59.5   views count from the clk pin
=====================  ======  ======  ======  ======  ==========================================

- Port buffers at the pins (runs/port-01) closed the ready path and the slew at the seam:
  sign-off's electrical group passes with no row, where pair-01 had 20 seam nets at 467 ps.
- The data path from u_north's output register to u_south's input slot misses by 8.5 ps flat.
  Each engine meets its own port budget of 35%, so only a tighter budget for the engine or a
  shorter path inside it can close the seam; half the period for the handshake ports cost the
  engine its own timing in port-01, and nothing further was tried.
- The reset path across the seam runs from the raw rst_n through u_south's gating of
  ray_in_ready into u_north. The interface lets the neighbour sample that ready like any
  asynchronous signal, but the pair's constraints bound rst_n by one core period.
- The views count the pair's port budgets from the clk pin, which takes in the engines' own
  insertion delay, so view-based port setup and hold fail while flat timing passes.

Sign-off's timing group on the pair (excerpt):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 26 s
   FAIL  slack        26 of 37 items passed, 26 s
           fail output_setup/func/SS: -0.31356 ns (at least 0), u_south/ray_out_data[54] to ray_out_data[54]
           fail setup/func/SS: -0.015551 ns (at least 0), u_north/ray_out_data[71] to u_south/ray_in_data[71]
           fail hold/func/SS: -0.29529 ns (at least 0), ray_in_data[53] to u_north/ray_in_data[53]
   PASS  corners      11 of 11 items passed, 26 s
   PASS  clocks       2 of 2 items passed, 40 s
   PASS  constrained  19 of 19 items passed, 40 s
   PASS  exceptions   3 of 3 items passed, 40 s
   PASS  sdc          21 of 21 items passed, 41 s

Each miss is a row of signoff/pending.

The whole run of the pair (``signoff run signoff/vega_pair.toml -j 2``) reported every check but
drc and mutants within 17 minutes; at two jobs the deck had covered 132 of its 258 windows after
45 minutes, so we stopped it and ran drc and mutants again on their own with 12 jobs (below).

.. code-block:: text

   PASS  equiv        3 of 3 items passed, 22 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  routing      6 of 6 items passed, 102 s
   PASS  crossings    5 of 5 items passed, 174 s
   OPEN  slack        26 of 36 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  power        4 of 4 items passed, 224 s
           note: each vega_sqs counts with the 126.4 mW of its own run
   PASS  bench        6 of 6 items passed, 569 s
   PASS  clocks       2 of 2 items passed, 590 s
   PASS  gatesim      4 of 4 items passed, 757 s
   FAIL  ir           0 of 2 items passed, 796 s
           fail drop/VDD: 3.1129 % (at most 0.5), 21.8 mV at u_south (283.76, 59.4)
           fail drop/VSS: 1.3187 % (at most 0.5), 9.23 mV at u_north (283.76, 165.24)
   PASS  coverage     3 of 3 items passed, 808 s
   PASS  lvs          7 of 7 items passed, 1006 s

The pair's IR figure takes each engine as one block with its whole power at one point of the
pair's grid, so it says little about the engines' own drop; it is a row of signoff/pending.

drc and mutants on their own (``--only drc,mutants -j 12``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 875 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  drc          (258 windows; 153,976 markers in 14 rules that stock blocks break too)

The eight mutants that survive lie inside the engines; the pair bench does not reach them, and
they stay a row of signoff/pending.
