# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![routed layout](doc/images/routed.png)

The routed layout of release 1.4 (`make LAYOUT=eco image-routed`), release 1.2's with the metal of revisions 0x02 and 0x03: the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

![revision 0x03 in metal](doc/images/eco_rev03.png)

The wires of the nine signal nets that revision 0x03 routes again, around the register block in the north of the die (`make LAYOUT=eco image-eco`, drawn to the extent of those wires): met1 blue, met2 red, met3 green, met4 orange, with its two spare inverters in black. The picture of revision 0x02 is doc/images/eco_rev02.png.

## Status

Release 1.4 is commit 30ea48b. It carries interface revision 0x03: IRQ_ENABLE bit 31 is a mask of `cfg_irq` (reset 0, written through byte strobe 3, 1 masks the block) and ID reads 0x4D55_4403, so that software written for revision 0x01 which writes reserved bits as 0 works unchanged (Camas-MUD interface, Interrupt). The repository is in the requirements' ECO form. rtl/, tb/, the constraints and the flow hold the frozen design, release 1.2 (revision 0x01), and `make` builds its layout from this checkout and holds it to eco/base_1.2.digest. Each later revision is a patch of RTL and bench and a target netlist writer in eco/REVISION/, applied as a metal-only step on the layout before it: revision 0x02 on release 1.2 gives release 1.3, held to eco/rev02/release_1.3.digest with every net's wires and vias, and revision 0x03 on release 1.3 gives release 1.4. No step reads git history, so an export of a commit without .git builds as a clone does. `make release-1.2` and `make release-1.3` rebuild those two releases from this checkout.

signoff/camas_mud.toml judges the frozen design with its own RTL and bench; signoff/camas_mud_eco.toml judges release 1.4 with the patched copy's RTL and bench, the same locked limits, a `[frozen]` table against release 1.3's layout naming the thirteen nets of revision 0x03, and its own targets (no cell added, removed, resized or moved). Both are **signed off** at 30ea48b by the README's release procedure (Releases, below). The recorded run (run 18, its record under runs/) ran `make signoff SIGNOFF_ARGS=--record` on an export of 4f2cff7 without .git and with an empty home folder in 96 minutes. It rebuilt release 1.2 equal to its digest and release 1.3 equal to its digest (the same DEF and netlist as runs 15 and 16), applied revision 0x03, and ended SIGNOFF PASS for camas_mud (29 checks passing; `frozen` has nothing to judge there) and for camas_mud_eco (30 checks passing, `frozen`, `equiv` and `rtl` among them), with every project check passing on both layouts. Its figures were committed as 30ea48b, which differs from 4f2cff7 only in that file and in documents. The release run (run 19) ran `make signoff SIGNOFF_ARGS=--release` on an export of 30ea48b without .git and with an empty home folder: **SIGNOFF PASS** for camas_mud (30 checks) and camas_mud_eco (31 checks), `record` passing for both, `release: true` with nothing open, every project check passing on both layouts, the same DEF and netlist hashes as run 18 in both reports, and run 18's figures.

Revision 0x03 changes li1, mcon, met1 to met4 and the vias between them, against release 1.3 and against release 1.2 alike; every layer below li1, via4, met5, the pins, the outline and the abstract are release 1.2's (integration notes, Release 1.4 in metal). Two spare inverters carry the inversions of bit 31's written value and read term, and the two spares that cleared ID bit 0 in release 1.3 are freed, with their nets deleted; 13 nets change and the router moves no other. The master enable's spare flop of release 1.3 keeps its name and polarity (it stores the enable, reset 1), and stays out of the scan chains, which keep release 1.2's order and lengths; the scan checks name it with its reason (Camas-MUD plan, Revisions in metal).

Still open, with the figures of run 18: the register port's read-back from the coefficient SRAM keeps 2.59 ns of setup slack at ss, under the 3.0 ns that the other eight read ports keep (3.53 to 4.35 ns), because a register without logic in front of it would add a `clk_cfg` cycle to every coefficient read. The read-capture margin is thin at ff: the worst capture register leads its SRAM pin by its hold requirement plus 0.029 ns (coefficient SRAM, port 1). Near `u_cfg_regs` a free spare of six gate kinds lies 159.7 to 252.5 um away (nand2 159.7, buf 196.8, or2 200.7, nor2 201.1, mux2 241.5, and2 252.5 um) and a free flop 406.2 um, against the 150 um and 300 um that the fabric was built for; every spare, used or free, still lies within 144.5 um and 275.2 um, and revision 0x03's freed spares brought the nand2 and or2 figures down from 229.9 and 246.9 um. The synthesis of the revision 0x03 copy, which serves only as the reference of the equivalence checks, gives 74,169 cells (73,435 without buffers and ties, which the sign-off's size check counts against its own bar), over the 74,000-cell ceiling of the targets; the layout keeps the frozen design's cells, 72,874 after synthesis.

Three mutants of the drawn thirty survive the bench, on the frozen RTL and on revision 0x03's copy alike (the bars of 85% and 70% are met at 90% and 100%), and tests/mutants/README.rst gives the reasons. All three (mutant 9, the multiplier array's `valid_q4` stuck at 1; mutant 25, the estimator's clock gate open in functional mode; mutant 27, the solver's W store written on held results) are proved equivalent under the interface's reset rule by the proofs of `make mutant-proofs`, which run in CI. Each proof is mechanized; their composition into the equivalence is an argument written in tests/mutants/README.rst, not one model, and the reset rule (at least 16 core clock edges) and power-up at zero are assumed. The sign-off's mutant check counts all three as survivors, since it judges from free inputs.

The RTL is complete at full size (doc/plan.rst, RTL freeze). It passes its bench against the bit-exact model, and each revision's copy passes its own. A clean checkout builds release 1.2 through synthesis, floorplan, scan, placement with the spare cells, clock trees, routing and a post-route ECO, then the two metal-only steps, synthesizes the newest revision's copy and writes the hand-off views of both layouts; in run 18 the frozen design took about 10 minutes to its hand-off views, and its sign-off run started then, beside the revision chain. The hand-off package of release 1.4 (build/camas_mud_eco/handoff/) is described in doc/integration.rst.

## Targets and results

Figures of release 1.4 (signoff/camas_mud_eco.toml on the layout of revision 0x03) from run 18, the recorded run, on an export of 4f2cff7, from the bench's workload run and from the project's own checks. The release run (run 19) repeated them. The frozen design (signoff/camas_mud.toml, release 1.2's layout) gave release 1.2's figures in the same run, and where they differ both are given. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command; the clock report extracts the layout itself at each corner. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +0.95 ns at ss, +4.14 ns at ff | run 18 |
| shift | 25 MHz (40.0 ns) | +5.94 ns at ss | run 18 |
| hold, func and shift | met at ss, tt and ff | +0.100 ns (func) and +0.109 ns (shift), worst at ff, without a new cell (frozen design +0.099 ns in func) | run 18 |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 72,874 after synthesis of the frozen RTL at 10 multipliers, which the layout holds (86,867 placed cells, 1,972 of them spare and tie cells, 16 of which in use in release 1.4 and 2 freed). The revision 0x03 copy, synthesized only as the reference of the equivalence checks, gives 74,169 cells, 73,435 without buffers and ties, which the sign-off's size check counts (see Status) | run 18 |
| outline, utilization | 1.3 to 1, 45% at start, die at most 6,246,000 um2 | core 2,824.86 x 2,173.28 um, die 6,245,108 um2, 45.2% at start, 48.0% placed with the spares (release 1.2's floorplan) | run 18 |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss, every sink | registers 2.33 to 2.87 ns, sram_clk 2.68 to 2.82 ns, trellis_acs 2.57 to 2.72 ns | own clock report, run 18 |
| skew, unscheduled sinks | within 0.6 ns per domain | clk_core 0.54 ns, clk_cfg 0.36 ns with the master enable's flop (261 sinks), clk_rx 0.06 ns | own clock report, run 18 |
| schedule error | within 0.2 ns | sram_clk 0.07 ns (plan 2.75), trellis_acs 0.12 ns (plan 2.60) | own clock report, run 18 |
| other clocks | under 3.2 ns at ss | clk_cfg 2.27 to 2.63 ns, clk_rx 2.55 ns, scan_clk 3.07 ns in shift | own clock report, run 18 |
| SRAM read capture | capture register ahead of its SRAM pin by its hold requirement | met at ss, tt and ff, worst +0.029 ns at ff | own clock report, run 18 |
| SRAM read setup | 3.0 ns at ss on the view (our own aim) | 3.53 to 4.35 ns, register port read-back 2.59 ns (excepted, see Status) | make sram-reads, run 18 |
| slew, capacitance, fanout, clocks | Liberty and SDC limits, port skew | all pass | run 18 |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations in the patch's route | run 18 |
| DRC, LVS | clean | 0 DRC violations (the kit's KLayout deck), LVS clean (Magic and Netgen, SRAMs as black boxes) | run 18 |
| static IR drop | within 3% per rail | 0.64% (11.45 mV) on the worse rail, fed at both ends of every met5 strap | run 18 |
| power | reported | 144.5 mW at tt on the workload's activity | run 18 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass on the frozen RTL and layout, and on the revision 0x03 copy and its layout (9 bench runs, 98.7% of lines, 96.5% of branches) | run 18 |
| SRAM collisions (review R8) | a same-word write and read fails the bench | 9 runs clean; the bad copy of cancel fails at the residual SRAM | make bench-collision, bench-collision-bad |
| spare cells | every logic cell within 150 um of a spare of each gate kind and 300 um of a spare flop | every spare: 144.5 um and 275.2 um; the free spares: 159.7 to 252.5 um for six kinds and 406.2 um for flops near `u_cfg_regs`, see Status; at least 463 free met2 and 159 free met3 tracks round every group (release 1.2's global route) | make check-spare-reach, run 18 |
| metal-only change | base layers, pins and outline unchanged, touched nets only | release 1.2 rebuilt equal to its digest and release 1.3 equal to its metal digest; against release 1.3, base layers, pins, outline and met5 unchanged, 0 cells added, removed, resized or moved, 13 nets changed (11 rerouted, 2 deleted) and none moved; `frozen`, `equiv` and `rtl` pass; changed masks li1 to met4 and their vias only, against release 1.3 and against release 1.2 | make eco-chain, make LAYOUT=eco eco-reports, run 18 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% of control, on the frozen RTL and on the revision 0x03 copy | run 18 |
| scan chains, four-state reset, hold buffers, outline, shift capture | own checks | 8 chains shift clean with release 1.2's lengths, no unknown control output, hold buffers 0.15% of cell area (8% allowed, spares left out), outline 1.30 at 45.2%, all 10,523 registers of the frozen design scan flops on scan_en, 51 spare flops tied off and listed, the master enable's flop of revision 0x02 left out with its reason on the revision 0x03 layout | run 18 |
| hand-off views | own checks | abstract (equal to release 1.2's), SDC (stand alone, load clean, port slacks equal the project's SDC) and timing models against the block at ss, tt and ff pass | run 18 |

## Releases

A release is one commit, and it is checked in three steps:

1. A recorded run. `make signoff SIGNOFF_ARGS=--record` on a clean checkout, or an export of the commit without .git, builds the frozen layout and every revision's step, runs the sign-off command on both configurations and the project's checks on both layouts, and writes both configurations' figures to runs/signoff.csv, which is then committed. That commit is the release candidate.
2. The release run. `make signoff` on a clean checkout or export of exactly that commit, without `--record`. Both configurations must end SIGNOFF PASS with the `record` check passing, so that the committed figures are those of this build, and every project check must pass on both layouts.
3. The release bars, nothing open, on the build of step 2: `signoff run signoff/camas_mud.toml --release` and `signoff run signoff/camas_mud_eco.toml --release`, or `make signoff SIGNOFF_ARGS=--release` as step 2, which checks both in one run.

Both runs are recorded under runs/. The README names the commit as the release, and no later commit changes a file that the build reads. Later commits touch only documents and run records.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the bench with coverage and mutants on the newest revision's patched copy, the newest patch refused on the frozen sources (`eco-source-bad`), the bad copies of the newest bench (`eco-bench-bad`), the mutant proofs and their bad cases, and on the frozen design the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make signoff` | from a clean checkout, the frozen layout built and held to its digest, the revision chain, the newest revision's copy synthesized, GDS and the hand-off views of both layouts, then the two sign-off configurations, one after the other (signoff/camas_mud.toml on the frozen design, beside the revision chain, and signoff/camas_mud_eco.toml on the newest revision) and the project's own checks on both layouts (`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv) |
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
