Runs
====

One row per run that reached a stage we judged. Slacks are at the slow corner in ns; the placement rows use ideal clocks at the planned latency, the clock-tree rows the placement's wire estimate. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 14 8 9 8 9 7 10 9

   * - run
     - commit
     - mult.
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - 01a
     - 871b9f4
     - 12
     - placement, repair
     - -5.93
     - -1,899
     - not run
     - not run
     - not run
     - 71,677
     - not recorded
   * - 01b
     - 6d920a5
     - 12
     - placement, repair
     - +0.98
     - 0
     - not run
     - not run
     - not run
     - 76,250
     - not recorded
   * - 03
     - d9711b7
     - 10
     - placement, repair
     - +0.94
     - 0
     - not run
     - not run
     - not run
     - 71,780
     - 0.61 (synthesis)
   * - 04a
     - d8fa832
     - 10
     - routed, sign-off
     - +0.87
     - 0
     - +0.003 (ff), -0.11 shift
     - 0
     - 0 (router)
     - 84,816 nets
     - not recorded
   * - 04b
     - b716b73
     - 10
     - routed, ECO, sign-off
     - +0.80
     - 0
     - +0.12 (ff), +0.13 shift
     - 0
     - 0 (router)
     - not recorded
     - not recorded

   * - 05
     - f09b695
     - 10
     - routed, ECO, sign-off
     - +0.80
     - 0
     - +0.12 (ff)
     - 0
     - 0 (router), DRC and LVS clean
     - 72,435
     - 0.75 (placed)

   * - 06
     - 5483828
     - 10
     - routed, ECO, hand-off views and their checks
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - not recorded
   * - 07
     - 396bd03
     - 10
     - routed, ECO, clock report; sign-off slack, electrical and clocks only
     - +0.69
     - 0
     - +0.036 (ff)
     - 0
     - not run
     - not recorded
     - not recorded
   * - 08
     - d5d5278
     - 10
     - routed, ECO, sign-off but DRC (killed for memory)
     - not recorded (slack passed)
     - 0
     - not recorded (slack passed)
     - 0
     - not run (killed)
     - not recorded
     - not recorded
   * - 09
     - 07b96e4
     - 10
     - routed, ECO, sign-off (SIGNOFF PASS)
     - +1.05
     - 0
     - +0.033 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,436
     - 0.78 (placed)
   * - 10
     - a67f735
     - 10
     - routed, ECO, sign-off (SIGNOFF PASS), release run
     - +0.66
     - 0
     - +0.057 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,436
     - 0.77 (placed)
   * - 11
     - 90da275
     - 10
     - routed, ECO, sign-off (SIGNOFF PASS), recorded run, every project check passed
     - +1.01
     - 0
     - +0.100 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,874
     - 0.77 (placed)
   * - 12
     - 46fc505
     - 10
     - routed, ECO, sign-off (SIGNOFF PASS, record passed), release run, every project check passed, --release passed
     - +1.01
     - 0
     - +0.100 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,874
     - 0.77 (placed)

   * - 13
     - c5f8d99
     - 10
     - spare cells, routed, ECO, sign-off (SIGNOFF PASS), recorded run, every project check passed
     - +0.95
     - 0
     - +0.099 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,874
     - 0.79 (placed)
   * - 13 (release)
     - d21b1fd
     - 10
     - spare cells, routed, ECO, sign-off (SIGNOFF PASS, record passed, release bars passed), release run, every project check passed
     - +0.95
     - 0
     - +0.099 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,874
     - 0.79 (placed)
   * - 14
     - d21b1fd
     - 10
     - metal-only ECO on the release layout, sign-off (SIGNOFF PASS with [frozen], recorded)
     - +0.95
     - 0
     - +0.099 (ff)
     - 0
     - 0, DRC and LVS clean
     - 72,874
     - 0.79 (placed)
   * - 15
     - 14f5f2d
     - 10
     - release 1.2 rebuilt and held to its digest, revision 0x02 by a metal-only change, sign-off (SIGNOFF PASS with frozen, equiv and rtl), recorded run, every project check passed
     - +0.95
     - 0
     - +0.099 (ff)
     - 0
     - 0, DRC and LVS clean
     - 73,398
     - 0.79 (placed)
   * - 16
     - 283a573
     - 10
     - release run of release 1.3 (SIGNOFF PASS, record passed, release bars passed), every project check passed
     - +0.95
     - 0
     - +0.099 (ff)
     - 0
     - 0, DRC and LVS clean
     - 73,398
     - 0.79 (placed)
   * - 17
     - 52a5833
     - 10
     - first whole run in the ECO form, on an export: frozen layout and both revision steps built; the newest revision's sign-off found no design description (RTL list taken from the environment), fixed in 9ce9e66
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - 18
     - 4f2cff7
     - 10
     - recorded run of release 1.4 on an export: release 1.2 and 1.3 equal to their digests, revision 0x03 in metal; camas_mud SIGNOFF PASS (29 checks) and camas_mud_eco SIGNOFF PASS (30 checks, frozen, equiv and rtl among them), recorded, every project check passed on both layouts
     - +0.95
     - 0
     - +0.099 (ff), +0.100 (ff, 0x03)
     - 0
     - 0, DRC and LVS clean
     - 72,874 (frozen), 74,169 (0x03 copy)
     - 0.79 (placed)
   * - 19
     - 30ea48b
     - 10
     - release run of release 1.4 on an export: both configurations SIGNOFF PASS with record passing and release true, every project check passed on both layouts
     - +0.95
     - 0
     - +0.099 (ff), +0.100 (ff, 0x03)
     - 0
     - 0, DRC and LVS clean
     - 72,874 (frozen), 74,169 (0x03 copy)
     - 0.79 (placed)
   * - 20
     - f0f0124
     - 10
     - release 2.0 baseline (revision 0x03 folded in, release 1.2's outline) on an export: SIGNOFF PASS (30 checks), 144.76 mW at tt
     - +0.73
     - 0
     - +0.100 (ff)
     - 0
     - 0, DRC and LVS clean
     - 74,169
     - 0.79 (placed)
   * - 20a
     - e79b7bd, RTL of 8df0ef1
     - 10
     - SRAM port gates alone, routed, sign-off power and slack only: 114.52 mW
     - +1.07
     - 0
     - +0.078 (ff)
     - 0
     - not judged
     - 74,355
     - not judged
   * - 20b
     - 424aa6d
     - 10
     - port gates and the bank gates of cancel and the formatter, routed, sign-off power, slack and electrical only: 112.16 mW; own clock report failed at ss (clk_core spread 0.602 ns, trellis_acs 0.210 ns off plan)
     - +1.01
     - 0
     - +0.089 (ff)
     - 0
     - not judged
     - 72,480
     - not judged
   * - 21
     - 354fc1d
     - 10
     - recorded run of the release 2.0 candidate on an export: SIGNOFF PASS (29 checks), 110.01 mW at tt; project checks all pass but spare reach (one clock-tree repeater at 159.0 um) and one hand-off timing model (0.6 ps over), so no release run
     - +0.73
     - 0
     - +0.082 (ff, shift)
     - 0
     - 0, DRC and LVS clean
     - 69,635
     - 0.77 (placed)
   * - 22
     - ef95dbb
     - 10
     - recorded run of the mended RTL on an export: layout built and every project check passed; the sign-off command was killed for memory after LVS (run 23 started beside it), with gatesim failing the settings run from start seed 2 on the locked bench's race
     - +1.03
     - 0
     - +0.104 (ff, func)
     - 0
     - not judged
     - 69,787
     - 0.77 (placed)
   * - 23
     - 987e16e
     - 10
     - recorded run of the mended RTL on an export: SIGNOFF OPEN (28 checks passed), 108.94 mW at tt, gatesim open on the two pending settings runs (the locked bench's race); every project check passes, spare reach and hand-off models included
     - +1.03
     - 0
     - +0.104 (ff, func)
     - 0
     - 0, DRC and LVS clean
     - 69,787
     - 0.77 (placed)
   * - 24
     - e6cf2db
     - 10
     - recorded run of the release 2.0 candidate with the locked bench's new copy, on an export: SIGNOFF PASS (29 checks, nothing pending), gatesim 18 of 18, 108.94 mW at tt; the layout of run 23 (equal hashes), every project check passes
     - +1.03
     - 0
     - +0.104 (ff, func)
     - 0
     - 0, DRC and LVS clean
     - 69,787
     - 0.77 (placed)

Records: run 01 (first placement), run 02 (multiplier count), run 04 (first whole sign-off), run 05 (second whole sign-off), run 06 (hand-off views), run 07 (clock trees, SRAM schedule and trellis paths), run 08 (sign-off of the new trees), run 09 (sign-off before the release), run 10 (the release run of release 1.0), run 11 (read capture at the SRAMs, the lower clock tree and the recorded run of release 1.1), run 12 (the release run of release 1.1), run 13 (the spare-cell fabric, the recorded run and the release run of release 1.2, figures in runs/signoff.csv), run 14 (the metal-only ECO trial on the release 1.2 layout), run 15 (revision 0x02 by a metal-only change on the rebuilt release 1.2 layout, the trials that shaped it, the recorded run of release 1.3, and run 16, its release run), run 17 (the ECO form, revision 0x03 in metal on release 1.3, the first whole run on an export, run 18, the recorded run of release 1.4, and run 19, its release run), run 20 (the release 2.0 baseline, its power breakdown and duties, and each power measure), run 21 (the bank gate copies in the clock trees and the recorded run of the release 2.0 candidate), run 23 (the drop and read-back mends, the clock window, and runs 22 and 23), run 24 (the locked bench's new copy and the recorded run that signed off the release 2.0 candidate). Run 03 is the clean-checkout landing check at d9711b7, whose placement and clock-tree figures are in the README. Hold is the worst of both modes at the fast corner; DRC is the router's own count, the kit's deck result is in the run 04 record.
