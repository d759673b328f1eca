Run 20: the release 2.0 baseline, its power breakdown and the measures
======================================================================

Release 2.0 is a full-layer respin of revision 0x03 whose one job is power,
at most 130.0 mW at tt on the bench's workload (144.5 mW in release 1.4).
This record covers the baseline (revision 0x03 folded into rtl/ and built
as a full layout with no power change), its breakdown by class and unit,
the load duties of the register banks and SRAM ports, and each measure
taken alone and combined.

Every layout here was built from an export of a commit (``git archive``,
no .git, its own build folder), since the development checkout changed
under the builds. Whole runs used 8 threads, the others 6.

Baseline (run 20)
-----------------

An export of f0f0124 (rtl/, tb/ and tests/unit/ at revision 0x03, the flow
of release 1.2 with the core fixed at release 1.2's outline), ``make all
views``, then ``signoff run signoff/camas_mud.toml``:

::

   SIGNOFF PASS camas_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=74169 power_mw=144.76 setup_slack_ns=0.72862 hold_slack_ns=0.099639

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 18)
     - baseline (run 20)
   * - setup, func at ss
     - +0.948 ns
     - +0.729 ns
   * - hold, worst at ff
     - +0.100 ns
     - +0.100 ns
   * - clk_core insertion at ss (own clock report)
     - 2.33 to 2.87 ns
     - 2.37 to 2.92 ns, spread 0.556 ns
   * - scan_clk in shift at ss
     - 3.07 ns
     - 3.13 ns
   * - sram_clk schedule error (plan 2.75 ns)
     - 0.07 ns
     - 0.14 ns
   * - trellis_acs schedule error (plan 2.60 ns)
     - 0.12 ns
     - 0.11 ns
   * - read capture, worst lead at ff
     - +0.029 ns
     - +0.019 ns
   * - power at tt, workload
     - 144.45 mW
     - 144.76 mW
   * - cells after synthesis
     - 74,169 (0x03 copy)
     - 74,169

The baseline keeps release 1.2's outline, so its layout differs from
release 1.4's in placement and trees only. Its project checks found two
faults of the checks themselves and one of a hand-off view: placement had
put an inverting buffer (``bufinv_8``) on ``scan_en`` and on one scan
path, which the shift-capture and scan-shift checks did not follow (fixed
in e79b7bd and 6484665), and the timing model of ``sb_valid`` came out
0.030 ns optimistic at ss against the check's 0.010 ns.

Breakdown
---------

``make power-breakdown`` reads the routed layout, the sign-off's typical
parasitics and its workload activity, and meets the sign-off's total to
0.000 mW with every signal pin annotated. The analysis defines no clock,
so every pin takes the transitions that the simulation counted: the sinks
of a clock gate take the gate output's, and each SRAM clock pin its own.
A second pass holds every register pin but the clock at zero transitions,
which leaves the clock pins' share, and a third takes the SRAM ports one at
a time. ``make power-ingest`` runs a stimulus of its own
(tests/power/ingest_tb.sv: samples on all eight carriers, every window
dropped, no burst admitted) on the routed netlist for 2.3 ms after a
0.6 ms warm-up.

.. list-table::
   :header-rows: 1

   * - class (mW at tt)
     - baseline, workload
     - baseline, ingest-only
   * - SRAM allowance of the limits
     - 66.000
     - 66.000
   * - SRAM clock pins
     - 31.668
     - 30.813
   * - register clock pins
     - 19.595
     - 9.470
   * - clock tree buffers and inverters
     - 10.229
     - 5.955
   * - clock net wire and sink pins
     - 10.558
     - 6.337
   * - combinational logic
     - 5.208
     - 0.125
   * - register outputs
     - 1.173
     - 0.017
   * - delay pads, gates, multiplexers
     - 0.194
     - 0.187
   * - leakage and SRAM outputs
     - 0.136
     - 0.126
   * - total
     - 144.760
     - 119.031

Each SRAM port draws 13.81 pJ per clock edge on the 512x32 and 9.59 pJ on
the 256x32, selected or not, so every port of an ungated clock costs
2.301 mW (512x32) or 1.598 mW (256x32). The survivor SRAM below the trellis
gate draws 0.428 mW a port, against 1.598 mW for the record buffer's
identical macro, and the estimator's registers draw 1.450 uW of clock-pin
power each against 3.313 uW for the same cell on the ungated clock (0.438,
the gate's measured duty). Gated clocks therefore show in the sign-off's
figure.

By clock root, the ungated ``clk_core`` tree drives 2,504 registers (8.31 mW
of clock pins), 402 tree cells (11.03 mW) and the 14 ungated SRAM ports
(30.81 mW); ``est_clk`` drives 6,319 registers (9.16 mW) and 609 tree cells
(7.61 mW).

Duties
------

``make power-duty`` simulates the bench's workload on a generic netlist
with each flip-flop cell's enable counted (228,967 ``clk_core`` cycles,
bench passing), and counts SRAM accesses with a checker bound to the
wrappers. Every SRAM port is accessed in 0.4% to 6.7% of the cycles, but
the survivor SRAM's (12.2%). Of the 516 register banks of 8 or more flops,
those with most to save are the multiplier array's products and operands
(clocked at the estimator's 44% and loading in every such cycle, which the
rules keep ungated), the sequencer's drop counters and statistics (64 flops
each, loading in 0.01% and 0.08% of cycles), the estimator's energy and
error registers (0.04% and 0.3%), and the formatter's FIFO entries and
staging (0.2% and 0.8%).

Measures
--------

Each measure was built as a whole routed layout and judged by ``signoff run
--only power,slack``, rather than at placement: a layout takes about six
minutes here, and the sign-off's power needs extracted parasitics.

.. list-table::
   :header-rows: 1

   * - layout
     - power at tt (workload)
     - ingest-only
     - setup at ss
     - hold at ff
     - cells after synthesis
   * - baseline (f0f0124)
     - 144.76 mW
     - 119.03 mW
     - +0.729 ns
     - +0.100 ns
     - 74,169
   * - SRAM port gates alone (RTL of 8df0ef1 on the flow of e79b7bd)
     - 114.52 mW
     - 88.24 mW
     - +1.074 ns
     - +0.078 ns
     - 74,355
   * - port gates and the bank gates of cancel and the formatter (424aa6d)
     - 112.16 mW
     - 86.01 mW
     - +1.009 ns
     - +0.089 ns
     - 72,480

The port gates take the SRAM clock pins from 31.67 to 1.25 mW and cost
0.04 mW in the 16 gate cells; the trees and registers move by less than
0.3 mW. The bank gates of cancel (142 flops) and the formatter (248 flops)
take 1.25 mW off the register clock pins and 1.0 mW off the tree, and with
their hold multiplexers gone the netlist drops 1,875 cells.
