signoff-01: first whole sign-off run of the engine
==================================================

We ran ``signoff run signoff/vega_sqs.toml -j 2`` on the finish stage of commit 5a4b9d0 (the
flow of ci-01 with the GDS streamed from the ECO's database and the supplies fed at the bumps)
and stopped it after 80 minutes, once every check but drc, gatesim, mutants, clocks and the
constraint groups had reported. Of DRC, 21 of 117 windows had run; of gatesim, 17 of 80 runs, all
passing. The lines that decided something:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 612 s
   PASS  equiv        6 of 6 items passed, 1216 s
   FAIL  crossings    5 of 6 items passed, 1479 s
           fail reset/rst_n: ring_rst_n to u_ring.answer_byte[0]: stage 1 of 2 (u_ring.answer_byte[0])
           must feed one flip-flop of its own clock and nothing else ... and 559 more
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  coverage     3 of 3 items passed, 2226 s
   PASS  electrical   13 of 13 items passed, 3102 s
   FAIL  slack        41 of 43 items passed, 3121 s
           fail output_setup/func/SS: -0.073012 ns (at least 0), rst_n to ray_in_ready
           fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   PASS  power        4 of 4 items passed, 4087 s
   PASS  bench        14 of 14 items passed, 4379 s
   FAIL  ir           0 of 2 items passed, 4648 s
           fail drop/VDD: 4.7179 % (at most 2.5), 33 mV at u_resid.u_resid0.u_macro (23.48, 31.968)
           fail drop/VSS: 6.5694 % (at most 2.5), 46 mV at u_banks.u_image1.u_macro (197.144, 31.584)
   PASS  routing      6 of 6 items passed, 4820 s

What followed:

- Crossings. The reset synchronizers were cleared asynchronously, and their output reset
  registers that have only a synchronous reset, so each raw reset reached 581 registers. The
  synchronizers now sample the pins, and the ready and valid pins are gated by the raw pins
  (commit 17bd028, review row D1). The same path, through the synchronizer's clear and the port
  gating, is the ``rst_n`` to ``ray_in_ready`` miss of 73 ps.
- The setup row of signoff/pending was removed: sign-off's own setup at SS passed.
- IR drop. The drop map (``runs/signoff-01-vss.png``, worst drop in each 2 um square, from
  sign-off's ``ir/VSS.voltage.csv``, drawn by ``scripts/drop_map.py``) is flat over the cells,
  at most 15.2 mV (2.2%), and peaks at one point in each SRAM, where the solver takes the
  macro's whole current. The worst are the image banks near the middle (46 mV) and the residual
  banks (41 mV). Over the banks the grid had 0.12 um M5 straps every 5.376 um and one M6 pair in
  four; the next run widens those M5 straps to 0.312 um and keeps every second M6 pair.
- DRC. The windows that ran had markers outside the rules that stock blocks break too:
  GCUT.AUX.1 (31), M4.W.5 (26), V1.M2.EN.2 (18), M5.W.5 (4), M2.A.1 (3), M2.S.2 (2),
  M2.S.6 (2) and M3.A.1 (2). They are judged by the next whole run.

.. image:: signoff-01-vss.png
