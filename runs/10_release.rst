Run 10: release run
===================

A clean clone at commit a67f735 (release 1.0), built by ``make gds views``
and checked by ``signoff run signoff/camas_mud.toml --record``, then the
project's checks (``make -k checks power-sources clock-report views-check``),
which is what ``make signoff SIGNOFF_ARGS=--record`` runs. A run of the
commit before (06ec2f3) was stopped during DRC once its clock report showed
one SRAM clock pin at 3.242 ns, over the 3.2 ns window; the tree stage now
aims the SRAM branches low and the post-route trim adds the rest.

.. code-block:: text

   PASS  lock design size bench structure coverage equiv antenna crossings placement
   PASS  grid gatesim macros parasitics electrical slack corners power mutants ir
   PASS  constrained clocks exceptions sdc routing lvs drc rtl goals
   SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup_slack_ns=0.6573 hold_slack_ns=0.056726 power_mw=144.84 synth_cells=72436
   cell_area_um2=7.7105e+05 wire_length_um=4.4106e+06

Worst slack per mode at ss and ff: func setup +0.657 ns at ss, hold +0.119 ns
at ff; shift setup +5.34 ns at ss, hold +0.057 ns at ff. Static IR drop 0.62%
(11.1 mV) on the worse rail. The finishing stage found no split net. Mutants
26 of 30, control 20 of 20.

Project checks: scan shift, four-state reset, hold-buffer area (0.17%),
outline, boundary flops, shift capture (10,425 of 10,425 scan flops on
scan_en), power sources and the hand-off view checks pass. The clock report
passes every functional target at ss, tt and ff and misses one:

.. code-block:: text

   group         planned   ss min   ss mean   ss max
   clk_core            -    2.597     2.767    2.991
   sram_clk         3.05    2.963     3.043    3.103
   trellis_acs      2.90    2.807     2.903    2.993
   clk_cfg             -    2.618     2.726    2.776
   clk_rx              -    2.734     2.787    2.948
   scan_clk (shift)    -    2.846     3.021    3.352
   FAIL slow: scan_clk insertion 3.351 ns over 3.2

``signoff run --release`` was not run, since the project's checks did not all
pass. The block is therefore not signed off; signoff/pending lists the
``scan_clk`` miss and the unmeasured SRAM read-data hold.
