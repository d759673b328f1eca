# Camas-MUD

Camas-MUD is the VAMOS paired-user uplink detector of a GSM base-station transceiver. One instance serves the chip's eight carriers. For every burst that two handsets share on paired training sequences, it estimates both users' five-tap channels jointly, equalizes the stronger user with a 16-state trellis in matched-filter form, cancels it, equalizes the weaker user on the residual, and refines both channels in up to two re-estimation passes with an exact LDL' solve. Soft values leave on the east port as one 59-word record per burst. The block is one flat level in sky130hd (sky130A, sky130_fd_sc_hd) at 83.33 MHz with eight OpenRAM SRAMs.

![placed layout](doc/images/placed.png)

The placed layout: the four sample SRAMs in the west column, the coefficient and survivor SRAMs north, the record buffer east beside the soft-bit pins, the residual SRAM south and east of the clock ports, and the logic in the middle.

## Status

The block is **not signed off**. The RTL is complete at full size and frozen at commit 175a82f (doc/plan.rst, RTL freeze). It passes its bench against the bit-exact model and goes from a clean checkout through synthesis, floorplan, scan, placement, clock trees, routing and a post-route ECO to a GDS in a few minutes. The whole sign-off (run 04b) passes every timing check in both modes at every corner, LVS, routing, antenna, power, gate simulation and equivalence. What stays open is listed with its figure in signoff/pending: the clock insertion window and SRAM schedule at ss, three clock-tree pins over the slew limit, the shift-mode port skew on scan_clk, the mutants bar, and the SRAM read-data hold after the rising edge (design review case S3, not measured; runs/sram_hold.rst). Run 05 (runs/05_second_signoff.rst, commit f09b695) then ended SIGNOFF OPEN: 26 checks passed, and electrical, clocks and mutants fail only on items of the pending list. Its figures are recorded in runs/signoff.csv (power 138.6 mW at tt).

## Targets and results

Figures from run 04b (a clean clone at commit b716b73 built from scratch by `make signoff`, see runs/04_first_signoff.rst), from the bench's workload run, and from the project's own scripts. Slow corner ss 1.60 V 100 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command. SRAM paths rest on the SRAMs' typical-only views, so their slacks are estimates.

| target | required | measured | where |
| --- | --- | --- | --- |
| clock, func | 83.33 MHz (12.0 ns), setup met at ss | +0.80 ns at ss, +4.00 ns at ff | run 04b |
| hold, func and shift | met at ss and ff | +0.12 ns (func) and +0.13 ns (shift) at ff | run 04b |
| burst | at most 3,600 cycles | 3,265 | bench workload run |
| slot | at most 29,538 cycles | 25,280 | bench workload run |
| cells | about 37,000 estimated, 74,000 ceiling | 72,443 at 10 multipliers | run 04b synthesis |
| outline, utilization | 1.3 to 1, 45% at start | core 2,824.86 x 2,173.28 um, 45.0% | run 04b floorplan |
| insertion delay, clk_core | 2.0 to 3.2 ns at ss | 2.83 to 3.34 ns | own clock report, run 04b, open |
| skew, unscheduled sinks | within 0.6 ns | 0.52 ns | own clock report, run 04b |
| schedule error | within 0.2 ns | sram_clk 0.28 ns, trellis_acs 0.22 ns | own clock report, run 04b, open |
| clock-pin slew and port registers | signoff clocks check | passes in func; scan_clk port skew 1.22 ns against 1.2 in shift | run 04b, open |
| slew, capacitance, fanout | Liberty and SDC limits | three clock-tree input pins over 1.0 ns at ss, worst 1.41 ns (57 pins before the ECO stage) | run 05, open |
| routing | signals on met1 to met4, no violation | met1 to met4, 0 router violations, 0 antenna | run 04b |
| DRC, LVS | clean | clean (the kit's KLayout deck, density not checked; Magic and Netgen) | run 04b |
| static IR drop | within 3% per rail | VDD 0.51%, VSS 0.62%, fed at both ends of every met5 strap (strap pitch 82.8 um taken as the chip's) | run 05 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | all pass (8 bench runs) | run 04b |
| scan chains, four-state reset, hold buffers, outline | own checks | 8 chains shift clean, no unknown control output, hold buffers 0.35% of cell area (8% allowed), outline 1.30 | run 04b |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83%), 20 of 20 | pending |

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the landing check: the bench on the RTL with coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves a database in build/camas_mud/ |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make checks` | the project's own checks (scan shift, four-state reset check, hold-buffer area, outline, boundary flops) |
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
