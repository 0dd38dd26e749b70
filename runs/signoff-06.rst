signoff-06: whole sign-off run of the engine after review row E14
=================================================================

``signoff run signoff/vega_sqs.toml -j 10 --record`` on the finish stage built at 8 threads from
commit b7c8ec0: the RTL of 15e94c2 (the input slots' clock gates enabled by ``ray_in_ready``,
review row E14), the ready pins at the west end of the ray pin group, the bank grid's M4-M5
vias with a 0.072 um landing (bank_landings.tcl), and the port nets kept from repair. The flow
of 17cc5c0, which keeps the port nets before sizing instead, builds the same DEF (md5
9ff83217...; a rebuild of 17cc5c0 in a separate work tree gave the identical file), and so does
33a869e. The run took 38 minutes and ended ``SIGNOFF PASS``
with 28 checks passed and six not applicable. It wrote the engine's rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 972 s
   PASS  clocks       16 of 16 items passed, 2298 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 1800 s
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1863 s
   SIGNOFF PASS vega_sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff-06.png

================================  ==========================  ==========================
Figure                            signoff-05 (1a126d6)        signoff-06 (b7c8ec0)
================================  ==========================  ==========================
setup at SS, hold                 +4.2 ps, +7.0 ps            +17.1 ps, +9.4 ps
port registers from the mean, SS  13.3 ps                     25.3 ps
largest clock slew at TT          49.6 ps                     52.3 ps
IR drop, VDD and VSS              1.95%, 1.94%                1.85%, 1.96%
power at TT, workload             126.8 mW                    127.3 mW
placed cells (sign-off's count)   150,135                     148,221
utilization                       72.3%                       72.3%
mutants, all and control          93.3%, 80.0%                93.3%, 80.0%
lines and branches                99.5%, 99.0%                99.5%, 99.0%
DRC beyond stock rules, LVS       0, clean                    0, clean
================================  ==========================  ==========================

The drop map of VSS (worst square 13.7 mV at ``u_banks.u_image1``) is ``signoff-06-vss.png``,
drawn by ``scripts/drop_map.py`` from ``ir/VSS.voltage.csv``:

.. image:: signoff-06-vss.png

The project's checks on the same layout: clock insertion 331.9 to 387.2 ps at SS with 55.3 ps of
skew (``make clock-tree STAGE=finish``: insertion over 380 ps and listed in signoff/pending; TT
and FF meet, skew meets at every corner), SLVT 12.6% and utilization 72.3% (``make
check-cells``), 16 chains flushed (``make scan-shift``), the
four-state reset check on the RTL and the netlist (``make reset-check``), equivalence of the
final netlist (``make equivalence``, 49 s), the route check (no router violation, setup +11 ps
and hold +9.5 ps in the ECO's own timing), and the views compared with the layout's own timing
(``make views``: misses on the three bounded inputs and ``ray_out_data`` listed in
signoff/pending; ``test_mode`` no longer differs, since the views hold it at 0).

Layouts before it in this round:

- 9d8cd8d drew M4 patches of 0.120 um over the landings. The router read them as 6,558 shorts to
  the banks' M4 obstruction and 26,232 non-rectangular shapes, and with those on the layout the
  routed clock repair undid its round (skew 84.9 ps). Not signed off.
- 34ad2df (the 0.072 um landings) routed clean with 374.9 ps of insertion and 57.3 ps of skew at
  SS. Its whole run passed the 23 checks it finished, DRC among them, and was stopped because the
  next layout was built into the same folder while it ran; it wrote no record.
- 833381c kept the port nets after placement and drew the tree above; b7c8ec0 only corrected
  the count of kept nets.
