Run 21: the recorded run of the release 2.0 candidate
====================================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` on an export of 354fc1d
(``git archive``, no .git, an empty home folder, its own build folder). The
RTL is that of ec107b3: the SRAM port gates, 36 register bank gates in
cancel, the formatter and the estimator, and the outline derived from its
synthesis. The flow took 8 minutes and the sign-off command and the
project's checks, side by side, the rest.

What changed before it
----------------------

A build of ed1167c, with the estimator's first bank gates and the first
derived outline, failed the clock report at ss: ``clk_core`` spread 1.203
ns and 3.333 ns insertion, since the 704 flops of the estimator's sample
buffer hung from one gate over about 400 x 800 um. The tree builder
now places a copy of a bank gate at each cluster of up to 20 of its
registers within 300 um, on the same clock, enable and test enable nets,
and pads a copy whose registers still come early. Two intermediate builds
show why both limits were needed:

.. list-table::
   :header-rows: 1

   * - build
     - clk_core at ss
     - spread
     - clock-pin slew at tt
   * - one gate per bank (ed1167c)
     - 2.130 to 3.333 ns
     - 1.203 ns
     - not reached
   * - copies over 400 um clusters, no pads of their own (ec107b3)
     - 2.226 to 2.867 ns
     - 0.641 ns
     - 164 ps at the tap banks
   * - copies over 400 um clusters with pads
     - 2.326 to 2.847 ns
     - 0.522 ns
     - 168 ps at the tap banks
   * - copies over 300 um clusters with pads (run 21)
     - 2.332 to 2.856 ns
     - 0.523 ns
     - under 150 ps

The layout of run 21 is byte-equal in its DEF to the last build of the
table, made from an export of ec107b3 with the same flow files, so the
flow repeats.

Power
-----

``make power-breakdown`` and ``make power-ingest`` on run 21's layout and
its sign-off folder meet the sign-off's total to 0.000 mW.

.. list-table::
   :header-rows: 1

   * - class (mW at tt)
     - baseline, workload (run 20)
     - run 21, workload
     - run 21, ingest-only
   * - SRAM allowance of the limits
     - 66.000
     - 66.000
     - 66.000
   * - SRAM clock pins
     - 31.668
     - 1.252
     - 0.060
   * - register clock pins
     - 19.595
     - 16.677
     - 8.176
   * - clock tree buffers and inverters
     - 10.229
     - 8.548
     - 5.902
   * - clock net wire and sink pins
     - 10.558
     - 10.358
     - 6.957
   * - clock gates
     - 0.008
     - 0.457
     - 0.398
   * - delay pads
     - 0.167
     - 0.305
     - 0.303
   * - combinational logic
     - 5.208
     - 5.098
     - 0.155
   * - register outputs
     - 1.173
     - 1.160
     - 0.018
   * - multiplexers, leakage, SRAM outputs
     - 0.155
     - 0.155
     - 0.145
   * - total
     - 144.760
     - 110.010
     - 88.113

The baseline's ingest-only figure was 119.03 mW. The SRAM part rests on
the macros' typical-only views, which charge each clock edge at the pin, so
it is an estimate. The port gates take 30.4 mW of the 34.8 mW saved; the
bank gates take 2.9 mW off the register clock pins and 1.9 mW off the tree
and its wire, and cost 0.45 mW in 176 gate cells and copies and 0.14 mW in
pad cells (81 against the baseline's 42). The analysis's ingest-only run
leaves about half of the nets unknown for the whole window in the
four-state simulator; a two-state run of release 1.4 gave the same total.

Sign-off and checks
-------------------

::

   SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=69635 die_area_um2=6.2115e+06 power_mw=110.01 setup_slack_ns=0.73258 hold_slack_ns=0.081767

Setup at ss +0.733 ns (func) and +5.357 ns (shift); hold at ff +0.112 ns
(func) and +0.082 ns (shift); IR drop 0.45% (8.08 mV); DRC and LVS clean;
the mutant check caught 27 of 30 and 20 of 20, with survivors 9, 23 and
27. The configuration had no power goal in this run; ``power_mw`` at most
130.0 was added to it afterwards, and no run has judged that goal yet.

The project's own checks all pass but two, which stand in signoff/pending:

::

   spare_reach_aoi21_um 159.0 150 FAIL
     172 spares, 1 of 81221 logic cells over, worst branch_10_2 at (797.6, 591.6) um
   ss_100C_1v60   sb_valid         clk_core  max       6.7446    6.7552    -0.0106 FAIL
   allowed: 0.01 ns optimistic, 0.1 ns pessimistic

- ``branch_10_2`` is a repeater of the clock branch to
  ``u_sample_store.u_bank2``'s write port. The spare fabric is placed from
  the logic at placement, and the clock trees add this cell later in a
  place that no logic reached. Eight gate kinds miss by 1.9 to 9.0 um; the
  flop, the second cover of the register block and every other cell pass.
  The next attempt adds the clock branches' path to the cover's demand, or
  a patch group after the trees.
- The hand-off timing model of ``sb_valid``'s output is 0.6 ps beyond the
  0.010 ns that the check allows. Run 20's baseline missed it by 20 ps on
  the same port, and the layout of 424aa6d passed it, so the model's error
  on this port moves with the layout.

Clock report at ss (func): ``clk_core`` 2.332 to 2.856 ns, spread 0.523 ns;
``sram_clk`` 2.681 to 2.807 ns (0.069 ns from 2.75); ``trellis_acs`` 2.549 to
2.771 ns (0.171 ns from 2.60); ``clk_cfg`` 2.267 to 2.604 ns; ``clk_rx`` 2.562
to 2.623 ns; ``scan_clk`` in shift 2.479 to 3.068 ns. Read capture leads at
ff from +0.040 ns (the coefficient SRAM's register port) to +0.076 ns.
SRAM read setup at ss 3.53 to 4.21 ns, and 2.54 ns on the excepted
register port. Hold buffers 0.34% of the standard-cell area. Every other
check passed: scan shift through all eight chains, the four-state reset
check, the outline (44.97% at start), shift capture, the ECO trial's
refusals, the power sources and the abstract and SDC of the hand-off
package.

Not done
--------

No release run was made, since run 21 is no candidate while two project
checks fail. The base digest of release 2.0 is not committed. Each measure
was judged on a routed layout with the sign-off's power, not at placement;
the bank gates were measured only with the port gates in place (run
record 20), since the tree builder expects port gates.
