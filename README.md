# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of run 15 (`make image-routed`), release 1.2's with the metal-only change: the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

![metal-only change](doc/images/eco_rev02.png)

The wires of the 31 signal nets that release 1.3's metal-only change routes again, around the register block in the north of the die (`make image-eco`, drawn to the extent of those wires): met1 blue, met2 red, met3 green, met4 orange, with the sixteen spare cells put to use in black.

## Status

Release 1.3 is commit 283a573. It carries interface revision 0x02 (IRQ_ENABLE bit 31 as a master enable of `cfg_irq`, reset 1, written through byte strobe 3, and ID 0x4D55_4402; see the Camas-MUD interface document) and is built as a metal-only change on the layout of release 1.2. `make signoff` rebuilds release 1.2 from its own commit, d21b1fd, holds it to a committed digest of its cells, pins, outline and GDS layers up to licon (eco/base_1.2.digest), and takes the new function in through sixteen spare cells and 37 rerouted nets: no cell is added, removed, resized or moved, and no other wire changes. Only li1, mcon, met1 to met4 and the vias between them differ from release 1.2 (the mask list in the integration notes, Release 1.3 in metal); every layer below li1, via4, met5, the pins, the outline and the abstract are release 1.2's. camas_mud is **signed off** at 283a573 by the README's release procedure (Releases, below). The recorded run (run 15, its record under runs/) built a clean clone of 14f5f2d and ended SIGNOFF PASS, with `frozen`, `equiv` and `rtl` passing and every project check passing, and its figures were committed as 0aca80c. The release commit, 283a573, differs from 14f5f2d only in checks, pictures and documents (the abstract comparison with the base's own abstract, a bad input of the ECO stage, the picture of the change), none of which changes the layout. The release run (run 16) built a clean clone of 283a573 with `make signoff SIGNOFF_ARGS=--release` in 62 minutes: **SIGNOFF PASS**, 31 checks with `record` passing, `release: true` with nothing open, every project check passing (the abstract comparison included), and run 15's layout and figures to the last digit.

Release 1.2 (d21b1fd) stays buildable from its own commit, which is what the release 1.3 build does first. Release 1.3's registers differ from release 1.2's only in IRQ_ENABLE bit 31 and the ID. Software written for revision 0x01 keeps working if it never writes IRQ_ENABLE through byte strobe 3, or writes bit 31 as 1; a full-word write of the enables with bit 31 at 0 masks the block (Camas-MUD interface, Interrupt).

The master enable is a spare flop on a `clk_cfg` leaf beside the registers that it serves, reset to 1 through its data logic as every register of the design is. It stays out of the scan chains, which keep release 1.2's order and lengths; the scan and shift capture checks name it with that reason. The coefficient read-back meets no new gate, since the read terms enter the read data cells through their hold inputs. The ECO stage (`make eco`) picks the spares, cuts their ties, routes the touched nets alone with every other net held, and its reports compare the wiring, masks and abstract with release 1.2 (Camas-MUD plan, Revision 0x02 in metal; integration notes, The next functional change).

Still open, with the figures of run 15: the register port's read-back from the coefficient SRAM keeps 2.59 ns of setup slack at ss, under the 3.0 ns that the other eight read ports keep (3.53 to 4.35 ns), because a register without logic in front of it would add a `clk_cfg` cycle to every coefficient read. The read-capture margin is thin at ff: the worst capture register leads its SRAM pin by its hold requirement plus 0.029 ns (coefficient SRAM, port 1). The spares that release 1.3 took leave the cells around `u_cfg_regs` 196.8 to 252.5 um from a free spare of six gate kinds and 406.2 um from a free flop, against the 150 um and 300 um that the fabric was built for; every spare, used or free, still lies within 144.5 um and 275.2 um, and no choice of spares near the register block could have kept the free reach (run 15's record).

Three mutants of the drawn thirty survive the bench on the revision 0x02 RTL, the same three as before (the bars of 85% and 70% are met at 90% and 100%), and tests/mutants/README.rst gives the reasons. All three (mutant 9, the multiplier array's `valid_q4` stuck at 1; mutant 25, the estimator's clock gate open in functional mode; mutant 27, the solver's W store written on held results) are proved equivalent under the interface's reset rule by the proofs of `make mutant-proofs`, which run in CI. Each proof is mechanized; their composition into the equivalence is an argument written in tests/mutants/README.rst, not one model, and the reset rule (at least 16 core clock edges) and power-up at zero are assumed. The sign-off's mutant check counts all three as survivors, since it judges from free inputs.

The RTL is complete at full size (doc/plan.rst, RTL freeze). It passes its bench against the bit-exact model. A clean checkout rebuilds release 1.2 through synthesis, floorplan, scan, placement with the spare cells, clock trees, routing and a post-route ECO in about 7 minutes, then synthesizes the revision 0x02 RTL, applies the metal-only patch and writes the hand-off views. The hand-off package for the chip's integration and clock owners is described in doc/integration.rst.

## Targets and results

Figures from run 15 (the recorded run of release 1.3, a clean clone at 14f5f2d), from the bench's workload run and from the project's own checks. The release run (run 16) repeated them to the last digit on the same layout. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +0.95 ns at ss, +4.14 ns at ff | run 15 |
| shift | 25 MHz (40.0 ns) | +5.94 ns at ss | run 15 |
| hold, func and shift | met at ss, tt and ff | +0.099 ns (func) and +0.109 ns (shift), worst at ff, without a new cell | run 15 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 73,398 after synthesis of the revision 0x02 RTL at 10 multipliers; the layout keeps release 1.2's 86,867 placed cells (1,972 of them spare and tie cells, 16 of which now in use) | run 15 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,824.86 x 2,173.28 um, die 6,245,108 um2, 45.2% at start, 48.0% placed with the spares (release 1.2's floorplan) | run 15 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.33 to 2.87 ns, sram_clk 2.68 to 2.82 ns, trellis_acs 2.57 to 2.72 ns | own clock report, run 15 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.54 ns, clk_cfg 0.36 ns with the master enable's flop (261 sinks), clk_rx 0.06 ns | own clock report, run 15 |
| schedule error | within 0.2 ns | sram_clk 0.07 ns (plan 2.75), trellis_acs 0.12 ns (plan 2.60) | own clock report, run 15 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.27 to 2.63 ns, clk_rx 2.55 ns, scan_clk 3.07 ns in shift | own clock report, run 15 |
| SRAM read capture | capture register ahead of its SRAM pin by its hold requirement | met at ss, tt and ff, worst +0.029 ns at ff | own clock report, run 15 |
| SRAM read setup | 3.0 ns at ss on the view (our own aim) | 3.53 to 4.35 ns, register port read-back 2.59 ns (excepted, see Status) | make sram-reads, run 15 |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 15 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations in the patch's route | run 15 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 15 |
| static IR drop | within 3% per rail | 0.64% (11.45 mV) on the worse rail, fed at both ends of every met5 strap | run 15 |
| power | reported | 144.5 mW at tt on the workload's activity | run 15 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass on the revision 0x02 RTL and the changed layout (9 bench runs, 98.7% of lines, 96.5% of branches) | run 15 |
| SRAM collisions (review R8) | a same-word write and read fails the bench | 9 runs clean; the bad copy of cancel fails at the residual SRAM | make bench-collision, bench-collision-bad |
| spare cells | every logic cell within 150 um of a spare of each gate kind and 300 um of a spare flop | every spare: 144.5 um and 275.2 um; the free spares: 196.8 to 252.5 um for six kinds and 406.2 um for flops near `u_cfg_regs`, see Status; at least 463 free met2 and 159 free met3 tracks round every group (release 1.2's global route) | make check-spare-reach, run 15 |
| metal-only change | base layers, pins and outline unchanged, touched nets only | release 1.2 rebuilt equal to its digest; base layers, pins, outline and met5 unchanged, 0 cells added, removed, resized or moved, 37 nets rerouted and none moved; `frozen`, `equiv` and `rtl` pass; changed masks li1 to met4 and their vias only | make base-digest, make eco-reports, run 15 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% of control | run 15 |
| scan chains, four-state reset, hold buffers, outline, shift capture | own checks | 8 chains shift clean with release 1.2's lengths, no unknown control output, hold buffers 0.15% of cell area (8% allowed, spares left out), outline 1.30 at 45.2%, all 10,523 registers scan flops on scan_en, 51 spare flops tied off and listed, the master enable's flop left out with its reason | run 15 |
| hand-off views | own checks | abstract (equal to release 1.2's), SDC (stand alone, load clean, port slacks equal the project's SDC) and timing models against the block at ss, tt and ff pass | run 15, the abstract comparison in run 16 |

## Releases

A release is one commit, and it is checked in three steps:

1. A recorded run. `make signoff SIGNOFF_ARGS=--record` on a clean checkout builds the layout, runs the sign-off command and the project's checks, and writes the sign-off figures to runs/signoff.csv, which is then committed. That commit is the release candidate.
2. The release run. `make signoff` on a clean checkout of exactly that commit, without `--record`. It must end SIGNOFF PASS with the `record` check passing, so that the committed figures are those of this build, and every project check must pass.
3. The release bars, nothing open, on the build of step 2: `signoff run signoff/camas_mud.toml --release`, or `make signoff SIGNOFF_ARGS=--release` as step 2, which checks both in one run.

Both runs are recorded under runs/. The README names the commit as the release, and no later commit changes a file that the build reads. Later commits touch only documents and run records.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the bench with coverage and mutants on the newest revision's patched copy, the newest patch refused on the frozen sources (`eco-source-bad`), the bad copies of the newest bench (`eco-bench-bad`), the mutant proofs and their bad cases, and on the frozen design the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make signoff` | from a clean checkout, the frozen layout built and held to its digest, the revision chain, the newest revision's copy synthesized, GDS and the hand-off views of both layouts, then the two sign-off configurations side by side (signoff/camas_mud.toml on the frozen design, signoff/camas_mud_eco.toml on the newest revision) and the project's own checks on both layouts (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
| `make views`, `make views-check` | the hand-off package (GDS, abstract LEF, netlists, SPEF, timing models, SDC, clock schedule, spare list) and its checks, in build/camas_mud/handoff/ for the frozen design and, with `LAYOUT=eco`, in build/camas_mud_eco/handoff/ for the newest release, described in doc/integration.rst |
| `make clock-report CLOCK_DEF=build/camas_mud/final.def` | insertion, spread, schedule, clock-pin slew, the read-capture relation with hold and SRAM input slew on the routed layout, both modes, ss, tt and ff, with the latest sinks of each group and the clock path of the latest; `make clock-report-bad` clocks one capture register behind its SRAM, which must fail |
| `make bench-collision`, `make bench-collision-bad` | every bench run with a check at each SRAM that fails on a write and a read of one word at the same edge (review case R8), and the same with cancel reporting done eight words early, which must fail |
| `make sram-reads`, `make sram-reads-bad` | setup slack of every SRAM read port in func at ss on the routed layout, with the largest SRAM clock-to-output that each port tolerates (reports/sram_reads.csv), failing under 3.0 ns (the register port's read-back is held to positive slack, see Status), and the same with one capture register moved across the die, which must fail |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, hold-buffer area, outline, boundary flops, shift capture, spare reach with the free tracks round each group) and each one failing on its bad input |
| `make spare-mix` | the cell kinds of the control logic in the synthesized netlist, from which the spare mix was chosen |
| `make`, `make base-digest`, `make base-digest-bad` | the frozen design, release 1.2, built from this checkout in build/camas_mud/ and held to eco/base_1.2.digest (the default goal), and the comparison refusing a moved cell, exchanged fill, a moved pin, a changed diffusion shape and a cut DEF |
| `make eco-chain` | the frozen layout and its digest, then each revision in order on the layout before it: 0x02 in build/camas_mud_rev02/, held to eco/rev02/release_1.3.digest with every net's wires and vias, then 0x03 in build/camas_mud_rev03/. `make LAYOUT=eco ECO_REV=REVISION eco-step` runs one step once the steps before it are built |
| `make release-1.2`, `make release-1.3` | the layout of that release rebuilt from this checkout and held to its committed digest |
| `make LAYOUT=eco TARGET` | a stage, view or check (`synth`, `gds`, `views`, `checks` and the others) for the newest revision in build/camas_mud_eco/: the RTL of its copy in build/source/ synthesized, and the layout of the last step of the chain |
| `make LAYOUT=eco eco-reports`, `make LAYOUT=eco eco-bad` | the reports of the newest step (rerouted and deleted nets against the layout that it starts from, split nets, slack on every touched net, the mask list against that layout and against the frozen one, the abstract against the frozen design's), and its checks each failing on a moved, resized or removed cell, a target without a base cell, a spare beyond its reach, an opened logic output, a spare opened with an input left on a logic net, a deleted net that keeps a pin, an open spare input, a moved component, a moved untouched net, a changed met5 shape and a changed abstract |
| `make eco-bench-bad` | the newest bench on the RTL of the revision before it, and the newest revision with `IRQ_ENABLE` bit 31 written uninverted (tests/eco/rev03_bench.sh), each of which must fail on the cases that it names |
| `make LAYOUT=eco ECO_REV=rev02 eco-digest-bad` | copies of the 0x02 step's layout with a met2 wire moved by a track, a via removed and the DEF cut inside its nets, each refused by the comparison with release 1.3's digest. `make eco-chain-reports` repeats the digest check and these bad copies for every step that has a digest |
| `make eco-source-bad` | the newest revision's patch applied to the frozen sources without the patches before it, which must not apply |
| `make bench-rx-timing-bad` | the rx timing run on a copy of the top that takes the rx inputs at the falling edge, which must fail |
| `make mutant-proofs`, `make mutant-proofs-bad` | the eighteen proofs behind the surviving mutants (tests/mutants/README.rst, Proofs) in build/proofs/, and twelve bad cases, each of which must be refuted |
| `python3 -m model.ber`, `python3 -m model.schedule` | bit error rates of the fixed-point model and the float reference, and the cycle budget |

The project needs the machine's tools: synthesis, place and route, the simulator and the equivalence checker (see tools/README.rst for their versions and which step each runs), OpenROAD, Yosys with SymbiYosys, ABC and Yices, Verilator, KLayout, Magic and Netgen, the sky130A kit with sky130_sram_macros under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `scripts/install_deps.sh` checks them. Build outputs go to build/, which may be a link to a cache folder.

## Where things are

| folder | contents |
| --- | --- |
| rtl/ | the SystemVerilog of the frozen design (release 1.2), one module per file; kit cells and SRAMs behind wrappers |
| tb/ | the self-checking top-level testbench of the frozen design |
| model/ | the bit-exact reference model, the float reference, the channel and the case generator |
| tests/ | cases written by the generators, unit benches, bad inputs for the project's own checks, and the bad copies of the newest revision's bench (tests/eco/) |
| constraints/ | one SDC per mode (func, shift) and the clock schedule |
| flow/ | the implementation stages (Tcl for the layout tool, Python for floorplan, pins, spare placement and checks) and the ECO stage (flow/eco/) |
| eco/ | one folder per register revision after the frozen design (rev02/, rev03/) with its RTL and bench patch, its target netlist writer and, once a later revision starts from it, the digest of its layout with every wire (release_1.3.digest), and the digest of the frozen design (base_1.2.digest). make applies the patches to copies of rtl/, tb/ and tests/unit/ under build/source/ |
| tools/ | everything that names a tool, with its versions |
| signoff/ | the sign-off configurations of the frozen design and of the newest revision (with its frozen table against release 1.3), their shared settings and the specification's locked limits |
| scripts/ | the project's own checks and the dependency check |
| doc/ | the plan (specification), the interface, unit notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
