# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of run 13 (`make image-routed`): the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

## Status

Release 1.2 is commit d21b1fd. It adds a fabric of spare cells to the base layers, so that a late functional fix can go in through the metal layers alone, and a scripted metal-only ECO stage (`make eco-trial`), tried on this layout. The RTL did not change. camas_mud is **signed off** at d21b1fd by the README's release procedure (Releases, below). The recorded run (run 13, runs/13_spares.rst) built a clean clone of the same design files at c5f8d99, ended SIGNOFF PASS with every project check passing, and its figures were committed as d21b1fd. The release run built a clean clone of d21b1fd with `make signoff SIGNOFF_ARGS=--release`: **SIGNOFF PASS**, 30 checks with `record` passing, `release: true` with nothing open, and every project check passing, with run 13's figures to the last digit.

The spare fabric has 160 groups of eleven gates (two inverters, NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21, OAI21 and a 4x buffer) and a tie cell, 52 of them with a scan flop: 1,972 cells, 2.3% of the placed cells. Every logic cell lies within 144.5 um of a spare of each gate kind (150 um required) and within 275.2 um of a spare flop (300 um required), which `make check-spare-reach` measures on the routed layout. The hand-off package lists every spare (doc/integration.rst, Spare cells). The metal-only ECO stage was tried on the release layout (run 14, runs/14_eco_trial.rst): two inverter pairs, a buffer and a mux2 taken from spares into four nets with slack, and a spare flop put on a `clk_core` leaf, 16 nets rerouted and no cell added, removed, resized or moved. Its sign-off configuration (signoff/camas_mud_eco.toml, the same limits with a `[frozen]` table against the release layout) ended SIGNOFF PASS in a run with `--record`, whose figures are the rows of camas_mud_eco in runs/signoff.csv. The trial is not a release, and the release layout is unchanged.

Still open, with the figures of run 13: the register port's read-back from the coefficient SRAM keeps 2.59 ns of setup slack at ss, under the 3.0 ns that the other eight read ports keep (3.53 to 4.35 ns), because a register without logic in front of it would add a `clk_cfg` cycle to every coefficient read. The read-capture margin is thin at ff: the worst capture register leads its SRAM pin by its hold requirement plus 0.029 ns (coefficient SRAM, port 1).

Three mutants of the drawn thirty survive the bench (the bars of 85% and 70% are met at 90% and 100%), and tests/mutants/README.rst gives the reasons. All three (mutant 9, the multiplier array's `valid_q4` stuck at 1; mutant 25, the estimator's clock gate open in functional mode; mutant 27, the solver's W store written on held results) are proved equivalent under the interface's reset rule by the proofs of `make mutant-proofs`, which run in CI. Each proof is mechanized; their composition into the equivalence is an argument written in tests/mutants/README.rst, not one model, and the reset rule (at least 16 core clock edges) and power-up at zero are assumed. The sign-off's mutant check counts all three as survivors, since it judges from free inputs.

The RTL is complete at full size (doc/plan.rst, RTL freeze). It passes its bench against the bit-exact model and goes from a clean checkout through synthesis, floorplan, scan, placement with the spare cells, clock trees, routing, a post-route ECO and the hand-off views in about 15 minutes. The hand-off package for the chip's integration and clock owners is described in doc/integration.rst.

## Targets and results

Figures from run 13 (the recorded run, a clean clone at c5f8d99, see runs/13_spares.rst), from the bench's workload run and from the project's own checks. The release run repeated them to the last digit. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +0.95 ns at ss, +4.15 ns at ff | run 13 |
| shift | 25 MHz (40.0 ns) | +5.94 ns at ss | run 13 |
| hold, func and shift | met at ss, tt and ff | +0.099 ns (func) and +0.109 ns (shift), worst at ff | run 13 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 72,874 after synthesis at 10 multipliers, 86,867 placed (1,972 of them spare and tie cells) | run 13 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,824.86 x 2,173.28 um, die 6,245,108 um2, 45.1% at start, 48.0% placed with the spares | run 13 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.33 to 2.87 ns, sram_clk 2.68 to 2.82 ns, trellis_acs 2.57 to 2.72 ns | own clock report, run 13 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.54 ns, clk_cfg 0.36 ns, clk_rx 0.06 ns | own clock report, run 13 |
| schedule error | within 0.2 ns | sram_clk 0.07 ns (plan 2.75), trellis_acs 0.12 ns (plan 2.60) | own clock report, run 13 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.63 ns, clk_rx 2.55 ns, scan_clk 3.07 ns in shift | own clock report, run 13 |
| SRAM read capture | capture register ahead of its SRAM pin by its hold requirement | met at ss, tt and ff, worst +0.029 ns at ff | own clock report, run 13 |
| SRAM read setup | 3.0 ns at ss on the view (our own aim) | 3.53 to 4.35 ns, register port read-back 2.59 ns (excepted, see Status) | make sram-reads, run 13 |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 13 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations | run 13 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 13 |
| static IR drop | within 3% per rail | 0.64% (11.4 mV) on the worse rail, fed at both ends of every met5 strap | run 13 |
| power | reported | 144.5 mW at tt on the workload's activity | run 13 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass (9 bench runs, 98.7% of lines, 96.4% of branches) | run 13 |
| SRAM collisions (review R8) | a same-word write and read fails the bench | 9 runs clean; the bad copy of cancel fails at the residual SRAM | make bench-collision, bench-collision-bad |
| spare cells | every logic cell within 150 um of a spare of each gate kind and 300 um of a spare flop | 144.5 um and 275.2 um; at least 463 free met2 and 159 free met3 tracks round every group | make check-spare-reach, run 13 |
| metal-only ECO | base layers, pins and outline unchanged, touched nets only | base layers, pins and outline unchanged, 0 cells added, removed, resized or moved, 16 nets rerouted; SIGNOFF PASS with `[frozen]` | make eco-trial, run 14 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% of control | run 13 |
| scan chains, four-state reset, hold buffers, outline, shift capture | own checks | 8 chains shift clean, no unknown control output, hold buffers 0.15% of cell area (8% allowed, spares left out), outline 1.30 at 45.1%, all 10,523 registers scan flops on scan_en, 52 spare flops tied off and listed | run 13 |
| hand-off views | own checks | abstract, SDC (stand alone, load clean, port slacks equal the project's SDC) and timing models against the block at ss, tt and ff pass | run 13 |

## Releases

A release is one commit, and it is checked in three steps:

1. A recorded run. `make signoff SIGNOFF_ARGS=--record` on a clean checkout builds the layout, runs the sign-off command and the project's checks, and writes the sign-off figures to runs/signoff.csv, which is then committed. That commit is the release candidate.
2. The release run. `make signoff` on a clean checkout of exactly that commit, without `--record`. It must end SIGNOFF PASS with the `record` check passing, so that the committed figures are those of this build, and every project check must pass.
3. The release bars, nothing open, on the build of step 2: `signoff run signoff/camas_mud.toml --release`, or `make signoff SIGNOFF_ARGS=--release` as step 2, which checks both in one run.

Both runs are recorded under runs/. The README names the commit as the release, and no later commit changes a file that the build reads. Later commits touch only documents and run records.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the bench on the RTL with coverage and mutants, the mutant proofs and their bad cases, the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
| `make views`, `make views-check` | the hand-off package in build/camas_mud/handoff/ (GDS, abstract LEF, netlists, SPEF, timing models, SDC, clock schedule) and its checks; see doc/integration.rst |
| `make clock-report CLOCK_DEF=build/camas_mud/final.def` | insertion, spread, schedule, clock-pin slew, the read-capture relation with hold and SRAM input slew on the routed layout, both modes, ss, tt and ff, with the latest sinks of each group and the clock path of the latest; `make clock-report-bad` clocks one capture register behind its SRAM, which must fail |
| `make bench-collision`, `make bench-collision-bad` | every bench run with a check at each SRAM that fails on a write and a read of one word at the same edge (review case R8), and the same with cancel reporting done eight words early, which must fail |
| `make sram-reads`, `make sram-reads-bad` | setup slack of every SRAM read port in func at ss on the routed layout, with the largest SRAM clock-to-output that each port tolerates (reports/sram_reads.csv), failing under 3.0 ns (the register port's read-back is held to positive slack, see Status), and the same with one capture register moved across the die, which must fail |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, hold-buffer area, outline, boundary flops, shift capture, spare reach with the free tracks round each group) and each one failing on its bad input |
| `make spare-mix` | the cell kinds of the control logic in the synthesized netlist, from which the spare mix was chosen |
| `make eco-trial`, `make eco-trial-bad` | the trial metal-only ECO on the routed layout in build/camas_mud_eco/ (target netlist, patch on spare cells, rerouted nets, fill, extraction, GDS), checked with `signoff run signoff/camas_mud_eco.toml`; and its checks each failing on a moved, resized or removed cell, a bad patch and a moved component |
| `make bench-rx-timing-bad` | the rx timing run on a copy of the top that takes the rx inputs at the falling edge, which must fail |
| `make mutant-proofs`, `make mutant-proofs-bad` | the eighteen proofs behind the surviving mutants (tests/mutants/README.rst, Proofs) in build/proofs/, and twelve bad cases, each of which must be refuted |
| `python3 -m model.ber`, `python3 -m model.schedule` | bit error rates of the fixed-point model and the float reference, and the cycle budget |

The project needs the machine's tools: synthesis, place and route, the simulator and the equivalence checker (see tools/README.rst for their versions and which step each runs), OpenROAD, Yosys with SymbiYosys, ABC and Yices, Verilator, KLayout, Magic and Netgen, the sky130A kit with sky130_sram_macros under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `scripts/install_deps.sh` checks them. Build outputs go to build/, which may be a link to a cache folder.

## Where things are

| folder | contents |
| --- | --- |
| rtl/ | the SystemVerilog, one module per file; kit cells and SRAMs behind wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, the float reference, the channel and the case generator |
| tests/ | cases written by the generators, unit benches, bad inputs for the project's own checks |
| constraints/ | one SDC per mode (func, shift) and the clock schedule |
| flow/ | the implementation stages (Tcl for the layout tool, Python for floorplan, pins, spare placement and checks) and the ECO stage (flow/eco/) |
| eco/ | the trial ECO's target, written from the base netlist |
| tools/ | everything that names a tool, with its versions |
| signoff/ | the sign-off configurations (the block's and the trial ECO's, with their shared settings) and the specification's locked limits |
| scripts/ | the project's own checks and the dependency check |
| doc/ | the plan (specification), the interface, unit notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
