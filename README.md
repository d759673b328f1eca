# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of the release run (`make image-routed`): the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

## Status

Release 1.0 is commit a67f735. Its release run (run 10, runs/10_release.rst), a clean clone built and checked by `make signoff SIGNOFF_ARGS=--record`, ended **SIGNOFF PASS** for camas_mud: every check of the sign-off command passed in both modes at ss, tt and ff, DRC and LVS included. The block is still **not signed off**, because two of the project's own checks are open (signoff/pending):

- The clock report misses one target. In shift mode `scan_clk` reaches 3.35 ns at ss against 3.2 ns. Its latest sinks are the SRAM clock pins, which must come after the registers that capture their read data, plus about 0.25 ns for the scan port's buffer, which sign-off requires, and the multiplexer input. Every functional target of the report passes at ss, tt and ff: insertion, spread, the schedule of both groups, clock-pin slew and the read-capture relation.
- The SRAMs' read-data hold after the rising edge (design review case S3) is not measured. Two transistor-level attempts did not give a trusted figure (runs/sram_hold.rst), so the schedule keeps every capture register ahead of its SRAM clock pin instead of relying on that hold.

The RTL is complete at full size and frozen at commit 175a82f (doc/plan.rst, RTL freeze). It passes its bench against the bit-exact model and goes from a clean checkout through synthesis, floorplan, scan, placement, clock trees, routing, a post-route ECO and the hand-off views in about 15 minutes. The hand-off package for the chip's integration and clock owners is described in doc/integration.rst.

## Targets and results

Figures from run 10, the release run (a clean clone at commit a67f735, see runs/10_release.rst), from the bench's workload run and from the project's own checks. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +0.66 ns at ss, +4.03 ns at ff | run 10 |
| shift | 25 MHz (40.0 ns) | +5.34 ns at ss | run 10 |
| hold, func and shift | met at ss, tt and ff | +0.119 ns (func) and +0.057 ns (shift), worst at ff | run 10 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 72,436 after synthesis at 10 multipliers, 84,029 placed | run 10 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,824.86 x 2,173.28 um, die 6,245,108 um2, 45% at start, 47.7% placed | run 10 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.60 to 2.99 ns, sram_clk 2.96 to 3.10 ns, trellis_acs 2.81 to 2.99 ns | own clock report, run 10 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.39 ns, clk_cfg 0.16 ns, clk_rx 0.21 ns | own clock report, run 10 |
| schedule error | within 0.2 ns | sram_clk 0.09 ns (plan 3.05), trellis_acs 0.09 ns (plan 2.90) | own clock report, run 10 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.78 ns, clk_rx 2.95 ns, scan_clk 3.35 ns in shift | own clock report, run 10; scan_clk open |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 10 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations | run 10 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 10 |
| static IR drop | within 3% per rail | 0.62% (11.1 mV) on the worse rail, fed at both ends of every met5 strap | run 10 |
| power | reported | 144.8 mW at tt on the workload's activity, 97.8 mW of it in the SRAMs (their Liberty and the sign-off's macro power) | run 10 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass (8 bench runs, 98.7% of lines, 96.4% of branches) | run 10 |
| mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), 100% of control | run 10 |
| scan chains, four-state reset, hold buffers, outline, shift capture | own checks | 8 chains shift clean, no unknown control output, hold buffers 0.17% of cell area (8% allowed), outline 1.30 at 45.0%, all 10,425 registers scan flops on scan_en | run 10 |
| hand-off views | own checks | abstract, SDC (stand alone, load clean, port slacks equal the project's SDC) and timing models against the block at ss, tt and ff pass | run 10 |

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
| `make clock-report CLOCK_DEF=build/camas_mud/final.def` | insertion, spread, schedule, clock-pin slew, the read-capture relation and SRAM input slew on the routed layout, both modes, ss, tt and ff |
| `make sram-reads`, `make sram-reads-bad` | setup slack of every SRAM read port in func at ss on the routed layout, with the largest SRAM clock-to-output that each port tolerates (reports/sram_reads.csv), failing under 3.0 ns, and the same with one capture register moved across the die, which must fail |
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
