# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of the release 2.0 candidate from run 24 (`make image-routed`): the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

## Status

Release 1.4 (commit 30ea48b, interface revision 0x03) is the block's last released layout, at 144.5 mW at tt on the bench's workload (runs 18 and 19).

Release 2.0, a full-layer respin of revision 0x03 whose one job is power, is signed off and **not yet released**. Run 24, `make signoff SIGNOFF_ARGS=--record` on an export of its candidate e6cf2db (no .git, an empty home folder), ends SIGNOFF PASS: 29 checks pass, nothing is pending, and every project check passes on the same layout. It takes 108.9 mW at tt on the workload against the 130.0 mW goal. The release run and the base digest (Releases, below) have not been made. Commits after e6cf2db change only documents and run records.

Release 2.0 keeps interface revision 0x03 and differs from release 1.4 in these (doc/integration.rst, Release 2.0):

- Every SRAM port's clock runs through a gate enabled by the port's select, and 36 register banks that load in few cycles, in cancel, the formatter and the estimator, load on gates of their own without hold multiplexers (doc/units/clock_gates.rst lists each with its enable and duty). The clock tree builder places a copy of a bank gate at each cluster of its registers.
- A window dropped while open (carrier disabled, receive reset, FIFO overflow, third burst start) is counted in `DROP_COUNT`, flagged in `IRQ_STATUS` and merged into its carrier's pending drop at its event, and only complete windows enter the carrier queue. `make bench-window-drops` (tb/window_drops_tb.sv) runs cases A to D at the ports, and `make bench-window-drops-bad` sees each case fail on a sequencer that queues such windows.
- The coefficient SRAM's register port is clocked only at the `clk_core` edge in the middle of its `clk_cfg` access, so the register read-back holds for a `clk_core` period after the `clk_cfg` edge that takes the word. The coefficient port check bound into every run of `make bench-collision` (tb/coef_port_check.sv) fails a run in which that port is clocked at a `clk_cfg` edge or misses an access, and `make bench-coef-port-bad` sees it fail on a store whose select reaches the macro at both edges. The clock report judges the read-back with `clk_cfg` at both ends of the published window at ss, tt and ff.
- `clk_cfg` may reach its port up to 0.48 ns later or 0.14 ns earlier than `clk_core` at its port, narrower than release 1.4's 0.575 and 0.155 ns: the crossing hold slacks of this layout at ff are 0.486 and 0.146 ns, and `make views-check` holds every crossing slack of the hand-off timing to the window.

Open, with run 24's figures: the register port's read-back from the coefficient SRAM keeps 2.665 ns of setup slack at ss against the 3.0 ns aim (excepted in `make sram-reads`), and its `clk_cfg` registers hang 0.2 ns ahead of the register target, which the read-back does not need. Mutants 9 and 27 survive the bench and are proved equivalent (tests/mutants/README.rst); mutant 23, the estimator gate's reset term inverted, is caught by the control unit bench and not by the locked bench.

This checkout builds release 2.0's layout only; releases 1.0 to 1.4 are rebuilt from an export of their own commit (Releases, below). No revision in metal exists on release 2.0 yet. The patch writer, the ECO stage and the digest tools stand ready for one, and `make eco-trial-bad` holds their refusals on a trial revision of their own.

## Targets and results

Figures of run 24, the recorded run of the release 2.0 candidate, on an export of e6cf2db, from the bench's workload run and from the project's own checks on its layout, which ran in full in the same run. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths and the SRAM part of the power rest on the SRAMs' typical-only views, so those figures are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, nothing pending (`record` not applicable in a recording run) | run 24 |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +1.03 ns at ss, +4.13 ns at ff | run 24 |
| shift | 25 MHz (40.0 ns) | +5.95 ns at ss | run 24 |
| hold, func and shift | met at ss, tt and ff | +0.104 ns (func) and +0.110 ns (shift), worst at ff | run 24 |
| power | at most 130.0 mW at tt on the workload (release 2.0) | 108.9 mW (144.8 mW for the same RTL before the gates, 144.5 mW in release 1.4); 87.2 mW on the ingest-only stimulus (119.0 mW before the gates). The SRAM clock pins' share rests on the typical-only views | run 24; ingest-only by make power-ingest on run 23's build of the same layout |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 24 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 violations | run 24 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 24 |
| static IR drop | within 3% per rail | 0.47% (8.53 mV) on the worse rail (VSS), fed at both ends of every met5 strap | run 24 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | bench 15 of 15 items, gate simulation 18 of 18 (nine runs on both netlists from four starts each), coverage, equivalence and RTL match pass | run 24 |
| windows dropped while open | cases A to D of the mend | all four pass; each fails on the sequencer from before the mend | make bench-window-drops, bench-window-drops-bad |
| register port clocking | never clocked at a `clk_cfg` edge, once per access | 9 bench runs clean, port clocks equal to accesses; the store from before the mend fails | make bench-collision, bench-coef-port-bad |
| `clk_cfg` window | every crossing and the read-back within 0.48 ns late and 0.14 ns early | crossing hold at ff 0.486 and 0.146 ns; read-back hold 11.57 ns and setup 2.525 ns at worst | make views-check, clock-report, run 24 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% of control; survivors 9 and 27 proved equivalent, 23 caught by the control unit bench | run 24 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 69,787 after synthesis at 10 multipliers, with buffers and ties (69,257 without, against the sign-off's bar of 111,000) | run 24 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,816.58 x 2,167.84 um, die 6,211,501 um2, 45.03% at start (the outline of flow/outline.py from run 21's synthesis) | run 24 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.33 to 2.87 ns, sram_clk 2.70 to 2.88 ns, trellis_acs 2.55 to 2.75 ns | own clock report, run 24 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.54 ns, clk_cfg 0.34 ns, clk_rx 0.21 ns | own clock report, run 24 |
| schedule error | within 0.2 ns | sram_clk 0.13 ns (plan 2.75), trellis_acs 0.15 ns (plan 2.60) | own clock report, run 24 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.28 to 2.62 ns, clk_rx 2.44 to 2.65 ns, scan_clk 3.09 ns in shift | own clock report, run 24 |
| clock-pin slew | 150 ps at tt, clock tree 0.9 ns at ss | met | own clock report, run 24 |
| SRAM read capture | capture register ahead of its SRAM pin by its hold requirement; the register port's read-back held with `clk_cfg` at both ends of its window | met at ss, tt and ff, worst +0.057 ns at ff; read-back as above | own clock report, run 24 |
| SRAM read setup | 3.0 ns at ss on the view (our own aim) | 3.55 to 4.24 ns, register port read-back 2.665 ns (excepted, see Status) | make sram-reads, run 24 |
| SRAM collisions (review R8) | a same-word write and read fails the bench | 9 runs clean; the bad copy of cancel fails at the residual SRAM | make bench-collision, bench-collision-bad |
| spare cells | every logic cell within 150 um of a spare of each gate kind and 300 um of a spare flop, a second cover of `u_cfg_regs` | 140.9 to 149.9 um for the gate kinds, 284.2 um for flops; second cover 129.6 to 137.7 um and 264.4 um | make check-spare-reach, run 24 |
| ECO stage and patch writer | refuse their bad inputs on this layout | every refusal of the trial revision seen | make eco-trial-bad, run 24 |
| scan chains, four-state reset, hold buffers, shift capture | own checks | 8 chains shift clean, no unknown control output, hold buffers 0.23% of cell area (8% allowed), every register a scan flop on scan_en | run 24 |
| hand-off views | own checks | abstract, SDC, timing models (every arc within 0.01 ns optimistic) and the `clk_cfg` window pass | run 24 |

## Releases

| release | commit | interface | layout | power at tt (workload) | how it was built |
| --- | --- | --- | --- | --- | --- |
| 1.0 | a67f735 | 0x01 | first full layout | | full flow |
| 1.1 | 46fc505 | 0x01 | full layout | | full flow |
| 1.2 | d21b1fd | 0x01 | full layout with the spare fabric | | full flow |
| 1.3 | 283a573 | 0x02 | release 1.2 with new metal | | metal-only change on release 1.2 |
| 1.4 | 30ea48b | 0x03 | release 1.3 with new metal | 144.5 mW | metal-only change on release 1.3 |
| 2.0 | not yet released (candidate e6cf2db, signed off in run 24) | 0x03 | new base layers and metal | 108.9 mW (run 24) | full flow |

Releases 1.0 to 1.4 are rebuilt from an export of their own commit (`git archive COMMIT | tar -x -C DIR`, then `make signoff` in DIR), since rtl/ no longer holds release 1.2's RTL and this checkout builds only the newest layout.

A release is one commit, and it is checked in three steps:

1. A recorded run. `make signoff SIGNOFF_ARGS=--record` on a clean checkout, or an export of the commit without .git, builds the layout, runs the sign-off command and the project's checks, and writes the figures to runs/signoff.csv, which is then committed. That commit is the release candidate.
2. The release run. `make signoff SIGNOFF_ARGS=--release` on a clean checkout or export of exactly that commit. It must end SIGNOFF PASS with the `record` check passing, so that the committed figures are those of this build, with `release: true` and nothing open, and every project check must pass.
3. The base digest. `make base-digest-update` on the recorded run's layout writes eco/base_2.0.digest, and from then on `make` holds every rebuild to it, so that the next revision in metal starts from that layout.

Both runs are recorded under runs/. The README names the commit as the release, and no later commit changes a file that the build reads, but for the digest. Later commits touch only documents and run records.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the lock of the bench and limits, the bench with coverage and mutants, the mutant proofs and their bad cases, the SRAM collision and coefficient port runs, the window drop cases and the bad copies behind each, the rx timing bad copy, the model's cases, and the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make BUILD=DIR TARGET` | any stage or check in another build folder, so that layouts of one checkout can be built side by side |
| `make signoff` | from a clean checkout, the layout built through GDS and the hand-off views (held to the base digest once a release has committed one), then the sign-off command on signoff/camas_mud.toml and the project's own checks (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
| `make views`, `make views-check` | the hand-off package (GDS, abstract LEF, netlists, SPEF, timing models, SDC, clock schedule, spare list) and its checks, the published `clk_cfg` window against every crossing slack among them (`make views-bad` sees each check fail on a bad input), in build/camas_mud/handoff/, described in doc/integration.rst |
| `make clock-report CLOCK_DEF=build/camas_mud/final.def` | insertion, spread, schedule, clock-pin slew, the read-capture relation with hold, the register port's read-back with `clk_cfg` at both ends of the published window, and SRAM input slew on the routed layout, both modes, ss, tt and ff, with the latest sinks of each group and the clock path of the latest; `make clock-report-bad` clocks one capture register behind its SRAM and lets the register port be clocked at its read-back edge, which must fail |
| `make bench-collision`, `make bench-collision-bad`, `make bench-coef-port-bad` | every bench run with a check at each SRAM that fails on a write and a read of one word at the same edge (review case R8) and a check that the coefficient SRAM's register port is clocked once per access and never at a `clk_cfg` edge; the same with cancel reporting done eight words early, and with the coefficient store's select reaching the macro at both of its edges, each of which must fail |
| `make bench-window-drops`, `make bench-window-drops-bad` | cases A to D of windows dropped while open (tb/window_drops_tb.sv), and the same on the sequencer that queued them, which must fail in every case |
| `make sram-reads`, `make sram-reads-bad` | setup slack of every SRAM read port in func at ss on the routed layout, with the largest SRAM clock-to-output that each port tolerates (reports/sram_reads.csv), failing under 3.0 ns (the register port's read-back is held to positive slack, see Status), and the same with one capture register moved across the die, which must fail |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, hold-buffer area, outline, boundary flops, shift capture, spare reach with the free tracks round each group) and each one failing on its bad input |
| `make spare-mix` | the cell kinds of the control logic in the synthesized netlist, from which the spare mix was chosen |
| `make`, `make base-digest`, `make base-digest-bad` | the layout built from this checkout in build/camas_mud/ (the default goal), held to eco/base_2.0.digest once release 2.0 has committed it, and the comparison refusing a moved cell, exchanged fill, a moved pin, a changed diffusion shape and a cut DEF |
| `make eco-chain` | the base layout and its digest, then each revision in metal in order on the layout before it (none on release 2.0 yet); `make ECO_REV=REVISION eco-step` runs one step |
| `make power-breakdown`, `make power-ingest`, `make power-duty` | the power of the routed layout at tt by class, clock root, SRAM port and unit on the sign-off's workload activity (held to the sign-off's total), the same on an ingest-only stimulus of its own (tests/power/), and the load duty of every register bank of 8 or more flops and of every SRAM port on the workload; each has a `-bad` target |
| `make eco-trial-bad` | a trial revision in metal (tests/cases/eco/trial/), never shipped, applied to the built layout and taken out again, with every refusal of the patch writer, the ECO stage, the wiring, mask and abstract comparisons and the metal digest seen on its bad input |
| `python3 flow/outline.py --measure build/camas_mud/measure.txt` | the core and die that 45% starting utilization at 1.3 to 1 gives for the synthesized cells, scan flops and SRAMs |
| `make bench-rx-timing-bad` | the rx timing run on a copy of the top that takes the rx inputs at the falling edge, which must fail |
| `make mutant-proofs`, `make mutant-proofs-bad` | the eighteen proofs behind the surviving mutants (tests/mutants/README.rst, Proofs) in build/proofs/, and twelve bad cases, each of which must be refuted |
| `python3 -m model.ber`, `python3 -m model.schedule` | bit error rates of the fixed-point model and the float reference, and the cycle budget |

The project needs the machine's tools: synthesis, place and route, the simulator and the equivalence checker (see tools/README.rst for their versions and which step each runs), OpenROAD, Yosys with SymbiYosys, ABC and Yices, Verilator, KLayout, Magic and Netgen, the sky130A kit with sky130_sram_macros under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `scripts/install_deps.sh` checks them. Build outputs go to build/, which may be a link to a cache folder.

## Where things are

| folder | contents |
| --- | --- |
| rtl/ | the SystemVerilog of revision 0x03, one module per file; kit cells, SRAMs and clock gates behind wrappers |
| tb/ | the self-checking top-level testbench and its SRAM collision check (copies of the locked files), and beside them the coefficient port check and the bench of windows dropped while open |
| model/ | the bit-exact reference model, the float reference, the channel and the case generator |
| tests/ | cases written by the generators, unit benches, mutant proofs, the ingest-only power stimulus and bad inputs for the project's own checks |
| constraints/ | one SDC per mode (func, shift) and the clock schedule |
| flow/ | the implementation stages (Tcl for the layout tool, Python for floorplan, pins, spare placement and checks) and the ECO stage (flow/eco/) |
| eco/ | the patch writer's and ECO stage's home for revisions in metal after a release: one folder per revision with its RTL and bench patch and target netlist writer, and the committed digest of the base layout (none on release 2.0 yet) |
| tools/ | everything that names a tool, with its versions |
| signoff/ | the sign-off configuration, its shared settings and the specification's locked limits |
| scripts/ | the project's own checks, the power analysis and the dependency check |
| doc/ | the plan (specification), the interface, unit notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
