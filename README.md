# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of runs 11 and 12 (`make image-routed`): the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

## Status

Release 1.1 is commit 46fc505, and camas_mud is **signed off** at it. It was checked as the README's release procedure says (Releases, below). The recorded run (run 11, runs/11_read_capture.rst) built a clean clone of the same design files at 90da275, ended SIGNOFF PASS with every project check passing, and its figures were committed as 46fc505. The release run (run 12, runs/12_release.rst) rebuilt a clean clone of 46fc505 with `make signoff`: **SIGNOFF PASS**, 30 checks with `record` passing, every project check passing, and `signoff run --release` on that build also ended SIGNOFF PASS. The pending list is empty.

Since release 1.0 every SRAM read is registered at the macro, in registers clocked from the SRAM's own clock branch, and the clock trees were lowered. `scan_clk` now reaches at most 3.07 ns in shift at ss, and review case S3 is closed by design: each capture register takes its clock edge before its SRAM pin by its hold requirement at ss, tt and ff, so the design no longer depends on the unmeasured read-data hold. The register port's read-back from the coefficient SRAM keeps 2.61 ns of setup slack at ss, under the 3.0 ns that the other eight read ports keep (3.54 to 4.41 ns), because a register without logic in front of it would add a `clk_cfg` cycle to every coefficient read.

The RTL is complete at full size (doc/plan.rst, RTL freeze; the two read-path changes since are listed in run 11). It passes its bench against the bit-exact model and goes from a clean checkout through synthesis, floorplan, scan, placement, clock trees, routing, a post-route ECO and the hand-off views in about 15 minutes. The hand-off package for the chip's integration and clock owners is described in doc/integration.rst.

## Targets and results

Figures from run 11 (a clean clone at 90da275, see runs/11_read_capture.rst), which the release run (run 12) repeated to the last digit, from the bench's workload run and from the project's own checks. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +1.01 ns at ss, +4.15 ns at ff | run 11 |
| shift | 25 MHz (40.0 ns) | +5.94 ns at ss | run 11 |
| hold, func and shift | met at ss, tt and ff | +0.100 ns (func) and +0.108 ns (shift), worst at ff | run 11 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 72,874 after synthesis at 10 multipliers, 84,860 placed | run 11 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,824.86 x 2,173.28 um, die 6,245,108 um2, 45.1% at start, 47.7% placed | run 11 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.35 to 2.86 ns, sram_clk 2.68 to 2.80 ns, trellis_acs 2.59 to 2.73 ns | own clock report, run 11 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.51 ns, clk_cfg 0.30 ns, clk_rx 0.06 ns | own clock report, run 11 |
| schedule error | within 0.2 ns | sram_clk 0.07 ns (plan 2.75), trellis_acs 0.13 ns (plan 2.60) | own clock report, run 11 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.59 ns, clk_rx 2.57 ns, scan_clk 3.07 ns in shift | own clock report, run 11 |
| SRAM read capture | capture register ahead of its SRAM pin by its hold requirement | met at ss, tt and ff, worst +0.024 ns at ff | own clock report, run 11 |
| SRAM read setup | 3.0 ns at ss on the view (our own aim) | 3.54 to 4.41 ns, register port read-back 2.61 ns (excepted, see Status) | make sram-reads, run 11 |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 11 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations | run 11 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 11 |
| static IR drop | within 3% per rail | 0.64% (11.4 mV) on the worse rail, fed at both ends of every met5 strap | run 11 |
| power | reported | 144.4 mW at tt on the workload's activity, 97.8 mW of it in the SRAMs (their Liberty and the sign-off's macro power) | run 11 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass (8 bench runs, 98.7% of lines, 96.4% of branches) | run 11 |
| SRAM collisions (review R8) | a same-word write and read fails the bench | 8 runs clean; the bad copy of cancel fails at the residual SRAM | make bench-collision, bench-collision-bad |
| mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), 100% of control | run 11 |
| scan chains, four-state reset, hold buffers, outline, shift capture | own checks | 8 chains shift clean, no unknown control output, hold buffers 0.15% of cell area (8% allowed), outline 1.30 at 45.1%, all 10,523 registers scan flops on scan_en | run 11 |
| hand-off views | own checks | abstract, SDC (stand alone, load clean, port slacks equal the project's SDC) and timing models against the block at ss, tt and ff pass | run 11 |

## Releases

A release is one commit, and it is checked in three steps:

1. A recorded run. `make signoff SIGNOFF_ARGS=--record` on a clean checkout builds the layout, runs the sign-off command and the project's checks, and writes the sign-off figures to runs/signoff.csv, which is then committed. That commit is the release candidate.
2. The release run. `make signoff` on a clean checkout of exactly that commit, without `--record`. It must end SIGNOFF PASS with the `record` check passing, so that the committed figures are those of this build, and every project check must pass.
3. `signoff run signoff/camas_mud.toml --release` on the build of step 2.

Both runs are recorded under runs/. The README names the commit as the release, and no later commit changes a file that the build reads. Later commits touch only documents and run records.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the bench on the RTL with coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
| `make views`, `make views-check` | the hand-off package in build/camas_mud/handoff/ (GDS, abstract LEF, netlists, SPEF, timing models, SDC, clock schedule) and its checks; see doc/integration.rst |
| `make clock-report CLOCK_DEF=build/camas_mud/final.def` | insertion, spread, schedule, clock-pin slew, the read-capture relation with hold and SRAM input slew on the routed layout, both modes, ss, tt and ff, with the latest sinks of each group and the clock path of the latest; `make clock-report-bad` clocks one capture register behind its SRAM, which must fail |
| `make bench-collision`, `make bench-collision-bad` | every bench run with a check at each SRAM that fails on a write and a read of one word at the same edge (review case R8), and the same with cancel reporting done eight words early, which must fail |
| `make sram-reads`, `make sram-reads-bad` | setup slack of every SRAM read port in func at ss on the routed layout, with the largest SRAM clock-to-output that each port tolerates (reports/sram_reads.csv), failing under 3.0 ns (the register port's read-back is held to positive slack, see Status), and the same with one capture register moved across the die, which must fail |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, hold-buffer area, outline, boundary flops, shift capture) and each one failing on its bad input |
| `python3 -m model.ber`, `python3 -m model.schedule` | bit error rates of the fixed-point model and the float reference, and the cycle budget |

The project needs the machine's tools: synthesis, place and route, the simulator and the equivalence checker (see tools/README.rst for their versions and which step each runs), OpenROAD, Yosys, Verilator, KLayout, Magic and Netgen, the sky130A kit with sky130_sram_macros under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `scripts/install_deps.sh` checks them. Build outputs go to build/, which may be a link to a cache folder.

## Where things are

| folder | contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module per file; kit cells and SRAMs behind wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, the float reference, the channel and the case generator |
| tests/ | cases written by the generators, unit benches, bad inputs for the project's own checks |
| constraints/ | one SDC per mode (func, shift) and the clock schedule |
| flow/ | the implementation stages (Tcl for the layout tool, Python for floorplan, pins and checks) |
| tools/ | everything that names a tool, with its versions |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| scripts/ | the project's own checks and the dependency check |
| doc/ | the plan (specification), the interface, unit notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
