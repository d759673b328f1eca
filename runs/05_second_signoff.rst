Run 05: whole sign-off after the configuration fixes
====================================================

A clean clone at commit f09b695, built by ``make gds views``, then ``signoff run signoff/camas_mud.toml --record``. The RTL and the flow are those of run 04b but for the ECO stage's slew repair with the scan ports free (d08c75f) and via resistance in the flow's own extraction (fd493bf); the configuration carries the fixes that 04b called for.

.. code-block:: text

   PASS  lock design size bench structure coverage crossings equiv antenna placement grid gatesim
   PASS  parasitics slack corners macros constrained exceptions sdc power routing ir lvs drc
   OPEN  electrical   slew/func/ss_100C_1v60: 3 pins over; worst branch_1_pad20830/A 1.406 ns (at most 1)
   OPEN  clocks       port_skew/shift/ss_100C_1v60/scan_clk
   OPEN  mutants      25 of 30 caught, 20 of 20 in control

Static IR drop, fed at both ends of every met5 strap: VDD 9.2 mV (0.51%), VSS 11.1 mV (0.62%), against 3%. The feed points assume that the chip's met5 straps have our 82.8 um pitch; the SRAMs count with the limits' 9 mW and 6 mW, so the drop is an estimate.

Before and after the ECO's slew repair with the scan ports free: 57 pins over the 1.0 ns limit in 04b, 3 here, all inputs of the clock tree (a trunk's far buffer and the trellis clock gate), which repair does not touch. The structure, crossings, exceptions and ir misses of 04b are gone.

The run took 42 minutes and ended ``SIGNOFF OPEN camas_mud (not signed off): 26 passed; open: mutants, clocks, electrical``: every miss is on the pending list. Its main figures went to runs/signoff.csv:

.. code-block:: text

   setup_slack_ns=0.80478 hold_slack_ns=0.12415 power_mw=138.59 synth_cells=72435
   die_area_um2=6.2451e+06 core_area_um2=6.1392e+06 cell_area_um2=7.546e+05 wire_length_um=4.3239e+06
   bench_burst_cycles=3265 bench_slot_cycles=25280

The power is at tt on the workload run's activity, the SRAMs at the limits' figures.
