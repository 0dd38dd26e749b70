reset-order-01: a core reset that ends before the first ring reset
==================================================================

A scratch copy of the engine bench (not kept in the repository) added one case to the run
``powerup`` under ``tests/powerup/powerup_tb.sv``, in the simulator of ``tools/`` on the RTL of
commit 9017920 (the RTL of release 1.3), after the run's first power-up case: the crossing's
request deposited (level high, a write of CONFIG = 1), ``rst_n`` low for 4 cycles and released,
then ``ring_rst_n`` low for 16 ns, then CONFIG read over the ring. It decided the reset order
that the interface page (section "Resets") and the integration notes ("Setting up a chain") ask
for at power-up.

.. code-block:: text

   ring_rst_n falls 4 ns after rst_n rises:
   ERROR powerup_ring, scratch: core reset ends before the ring reset: register 01 reads 00000001, expected 00000000
   ring_rst_n falls 0.05, 0.3, 0.71 or 1.5 ns before rst_n rises:  BENCH PASS (CONFIG reads 0)

Only these five timings were run; the account of 108 timings is the issue's, not a run of this
project. ``make powerup-check`` itself was not changed and runs only resets that overlap.
