Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second reading of the plan added four cases (S1 to S4). The plan's section on revisions in metal was reviewed in the same way before revision 0x03 was built, against the release 1.3 interface, RTL, patch writer and sign-off configuration, by hand and without a flow run, which added five cases (E1 to E5). The plan's section on release 2.0, a full-layer respin for power, was reviewed in the same way against the release 1.4 RTL, clock records, mutant proofs and SRAM views, which added five cases (P1 to P5). The E cases were covered in release 1.4 by tests of its revision chain, which are rebuilt from release 1.4's own commit. Each row gives the failing case, its severity, the fix and the test or run that covers it. runs/ holds the records of the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The normal matrix of both users' decisions is not diagonally dominant. An iterative solve diverges for about one random burst in 2,500, and with one user's payload constant the iteration multiplies the error by about 900 in six steps.
     - high
     - Exact LDL' solve with ten reciprocals. A pivot below a set fraction of the row count keeps the previous taps and flags the pass.
     - Model study of the fixed-point solve against a floating-point solve over 10^6 random matrices, worst draw kept as a case; bench bursts with constant and alternating payload on one user, bit-exact with the model.
   * - R2
     - A reset of one domain reaches the others untimed: ``rst_cfg_n`` falling during a coefficient write clears the SRAM-pin flops a few hundred picoseconds apart and a ``clk_core`` edge between them writes a wrong word; ``rst_core_n`` drops ``sb_valid`` mid-cycle.
     - high
     - Every flop whose output leaves its reset domain takes a synchronous reset from its own domain's synchronizer. The core copies a burst's settings at its start.
     - Bench runs with ``rst_cfg_n`` and ``rst_core_n`` alone at both ``clk_core`` edges of a ``clk_cfg`` cycle, during a coefficient write and during a burst, every table read back; a netlist query for asynchronously reset flops at domain boundaries.
   * - R3
     - With ``sb_ready`` low for 1 ms the buffer fills and a burst stalls part way; its window is overwritten and the released record carries next-slot samples with good status. Drop headers had no room.
     - high
     - Admit a burst only with room for its whole record and a window safe for 3,600 cycles; drop at the start otherwise; drop headers carry reason and count; eight words reserved.
     - Bench runs with ``sb_ready`` low for 0.3 ms, 1 ms and ten slots; every record equals the model's or is a drop header, and header counts equal ``DROP_COUNT``.
   * - R4
     - The weaker user's pass overwrites the survivor words of the stronger user, so re-estimation has no decisions for it.
     - medium
     - A decision store of 2 x 160 bits in flops, written by traceback and read by cancel and re-estimation.
     - Bench records after re-estimation, bit-exact with the model.
   * - R5
     - The tail fixes three of the four end-state symbols; starting traceback from one fixed state forces a wrong last data bit in half the bursts.
     - medium
     - Traceback starts from the better of the two end states that agree with the tail; the leading tail restricts the start states.
     - A high-SNR case with the last data bit set for each user.
   * - R6
     - Unscaled soft values clip on a strong user and vanish on a weak one, and carry no noise weighting.
     - medium
     - Matched-filter output scaled by the exponent of the channel energy, soft values by the noise exponent, both as powers of two.
     - Model sweep over 60 dB of input level and plus or minus 10 dB of power ratio; bench cases at three levels, held to the limits in the plan.
   * - R7
     - A receive reset in mid-window drops samples silently and the windows complete late with the training sequence shifted.
     - medium
     - On a receive reset every open window is dropped with reason 3, and each carrier restarts at its next burst start.
     - Bench runs with ``rst_rx_n`` at its minimum length in mid-window, in each ``clk_rx`` cycle of a FIFO write, and with a burst start in the first cycle after release.
   * - R8
     - A table reload during traffic overlaps an estimate and mixes coefficients; a same-word write and read is undefined.
     - medium
     - Per-table enable copied at burst start; writes to an enabled or used table complete with SLVERR; a burst on a disabled table is dropped.
     - A bench run reloading a table during traffic, expecting SLVERR, model-exact records after re-enable. ``make bench-collision`` runs every bench run with a check bound to all eight SRAMs (the sign-off bench may not reach inside the design) and fails on a same-word write and read, which the kit's model only reports as a warning. ``make bench-collision-bad`` shows it failing at the residual SRAM when cancel reports done eight words early.
   * - R9
     - The FIFO storage read is timed as a synchronous path at a 0.03 ns requirement, or left unbounded under clock groups.
     - medium
     - A qualified crossing with ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and ``set_false_path -hold``.
     - Sign-off timing (``constrained``, ``sdc``) and the crossings check in func at ss and ff.
   * - R10
     - A residual SRAM west of the clock ports forces the clock trunk around it.
     - medium
     - The residual SRAM sits east of the clock ports; the strip north of them holds no macro.
     - The CI floorplan check, with a rule on that strip.
   * - R11
     - The estimate is bound by the coefficient port at about 115 cycles, whatever the multiplier count.
     - low
     - Phase table corrected; burst budget about 3,000 cycles.
     - Per-phase cycle counts from the model beside ``FIGURE burst_cycles``.
   * - R12
     - A 60 um halo on every macro makes the sample column 2,146 um high in a 2,083 um core.
     - low
     - 60 um shared between neighbours and 60 um to the core edge where pins face it; column pitch 476.5 um.
     - The CI floorplan check measuring macro gaps.
   * - S1
     - The users arrive at different timing advances, but every phase fitted both users at delays 0 to 4 of one window. With user 1 two symbols late, 40% of its energy is never estimated and stays in the residual.
     - high
     - Each user has an arrival offset (0 to 3 symbols) per carrier, copied at burst start and applied in the estimate window, matched filter, cancel and re-estimation; the pseudo-inverse table is built for the pair of offsets.
     - Bench case with relative offsets 0 to 3, bit-exact with the model.
   * - S2
     - An asynchronous reset assertion reaches the D inputs of synchronously reset SRAM-pin flops untimed, so an address flop can take its reset value while select and write enable stay active, and port 0 writes into an enabled table.
     - high
     - Reset synchronizers without asynchronous reset, so assertion is synchronized as well as release; every flop resets synchronously from them; clock gates are held open during reset.
     - The structure and crossings checks on the final netlist (no asynchronously reset flop); bench reset runs with every table read back.
   * - S3
     - SRAM clocks scheduled early make the capture register sample after the next rising edge has started to remove the read data, a hold race that the macro's Liberty (falling-edge output arc only) hides.
     - medium
     - Closed by design. Every read port's data is registered at once in registers at the macro's edge, clocked from the SRAM's own branch ahead of its last delay cells. The register port's ``clk_cfg`` read-back registers take the word at the ``clk_cfg`` edge that ends the select, and the macro takes that select at the ``clk_core`` edge in the middle of the cycle alone, so no access starts at their capture. Each capture register's latest clock, plus its hold requirement and the 0.05 ns hold uncertainty, comes no later than its SRAM pin's earliest clock at ss, tt and ff with the 5% derates, crediting only the common clock path, so a read whose data changes at the SRAM's next rising edge still meets hold.
     - The clock report's read-capture table on the routed layout, at ss, tt and ff (runs 11 and 12), which ``make clock-report-bad`` shows failing when one capture register is clocked through a delay cell from its SRAM pin. For the register port, the bench's coefficient port check on every bench run (``make bench-coef-port-bad`` fails it on a port clocked at the capture edge) and the clock report's read-back window, with ``clk_cfg`` at both ends of the published window at ss, tt and ff (run 22), which ``make clock-report-bad`` shows failing for a port clocked at the capture edge. The output hold itself stays unmeasured: two transistor-level attempts (the run record on SRAM read-data hold) either did not finish or gave a deck whose clock-to-output disagrees with the macro's Liberty by four to five times, and the design no longer depends on it.
   * - S4
     - With ``sb_ready`` low for four slots the buffer fills with records and drop headers, and the first drop of slot four has no word for its header.
     - medium
     - One pending drop per carrier outside the buffer; a header is written only when a word is free; later drops merge into its count.
     - Bench backpressure run for ten slots; drop header counts against ``DROP_COUNT``.
   * - E1
     - The release 1.2 interface never said that ``IRQ_ENABLE[31:17]`` must be written 0. A driver that writes 0xFFFF_FFFF to enable every event sets bit 31, which under revision 0x03 masks the block, and the read-back gives 0x8001_FFFF.
     - medium
     - Compatibility with revision 0x01 is claimed only for software that writes reserved bits as 0. The interface gives that rule for every reserved field, and the outcome of a write of ones into ``IRQ_ENABLE``.
     - The register unit bench (``all ones mask the block``, ``all ones read back``) and the top bench's interrupt check (``all ones written``), both on the revision 0x03 copy of the sources.
   * - E2
     - With the RTL register a mask that resets to 0 and the spare flop an enable that resets to 1 under the same name, equivalence pairs the two and fails on ``cfg_irq`` and ``cfg_rdata[31]``. Renaming the register leaves the flop unpaired.
     - medium
     - The revision 0x03 RTL keeps ``irq_master`` as the stored enable with reset 1, writes it with the inverse of ``w_data[31]`` and reads it back inverted, so RTL, netlist and spare flop hold one register of one polarity.
     - ``equiv`` and ``rtl`` in the sign-off run of signoff/camas_mud_eco.toml, in run 18, the recorded run of release 1.4.
   * - E3
     - Both sign-off configurations read one design description, which lists rtl/ and the frozen bench. The ECO's sign-off would judge the 0x03 layout against the 0x01 RTL, and CI would never simulate revision 0x03.
     - medium
     - The ECO configuration reads the design description of the patched copy (build/source/rev03/design.json). CI runs the bench, coverage and mutants on the newest revision's copy.
     - CI's ``ci-function`` on the revision 0x03 copy, and ``eco-bench-bad``, which must fail both on the 0x03 bench run on the 0x02 RTL and on a 0x03 patch that writes bit 31 uninverted (tests/cases/eco/rev03_uninverted.patch).
   * - E4
     - The list of registers left outside the scan chains was cut from the current patch alone, so on the 0x03 layout the 0x02 master enable's flop would count as a scan fault.
     - low
     - The list is the union over every applied revision. Each step copies the list of the step before and adds the spare flops of its own patch.
     - The scan shift and shift capture checks on the 0x03 layout, which must name ``spare_51_flop_0`` as left out with its reason. Their bad inputs still fail on a plain flop taken out of its chain, on a listed name that the netlist lacks and on a left-out flop fed from the sample FIFO storage.
   * - E5
     - The patch writer refused a net left without a load or a driver, so revision 0x02's terms of ID bit 0 could not be taken out.
     - low
     - The patch writer may open a spare's output, tie its inputs back to its group's tie net and delete a net that the target no longer has. The ECO stage then removes the net's wire, and the 0x02 step must stay equal to the release 1.3 digest.
     - The patch writer's delete and free lines in the 0x03 patch and its bad inputs (a logic output opened, a spare opened with an input left on a logic net), the 0x02 step's digest check in the chain (``eco-digest`` against eco/rev02/release_1.3.digest), and the spare checks, which count ``spare_59_nand2_0`` and ``spare_59_or2_0`` free again.
   * - P1
     - The SRAM views charge each clock pin the same energy per edge whether the port is selected or not (13.81 pJ for the 512x32, 9.59 pJ for the 256x32), and every port is already selected only on an access, so a select measure saves nothing. The estimator's clock runs about 44% to 54% of the workload, so gating the whole estimator harder cannot give the 14.5 mW either.
     - high
     - Each SRAM port's clock goes through a gate enabled by the port's registered select, and bank gates extend to the ungated ``clk_core`` tree. Duties are measured on the workload, not assumed.
     - The power breakdown of the release 2.0 baseline (run record 20: SRAM clock pins 31.8 mW of 144.8 mW, 13.81 and 9.59 pJ per edge from the views), the port-access duty table (``make power-duty``), the measure of the port gates alone on a routed layout (run record 20, 114.5 mW), and the wrappers' unit bench, which counts port clock edges and fails on ungated wrappers.
   * - P2
     - A bank gate below ``u_cg_estimator`` adds a gate delay to trees whose latest sink already reaches 3.07 ns in shift, so its sinks pass 3.2 ns and the ``clk_core`` spread passes 0.6 ns.
     - high
     - Bank gates take the estimator's enable as a term of their own and hang from the ungated trunk.
     - The clock report in both modes at ss, tt and ff, which fails on a bank gate hanging below another gate, and ``make clock-report-bad``, whose copy with a bank gate below ``u_cg_estimator`` must fail.
   * - P3
     - The mutant proofs assume the array's operands rest at zero with ``mac_first`` at 1 while nothing is issued. Holding the operands makes that false in the cycle after the last issue, so ``ci-proofs`` fails, for almost no saving.
     - medium
     - The multiplier array's operands are not held.
     - ``make mutant-proofs`` in CI.
   * - P4
     - A gate on a bank without a reset value, enabled by its load condition or reset, behaves the same at the ports with the reset term removed or with the gate always open, so two such draws could take the mutant score under its 85% bar.
     - medium
     - A gate opens in reset only where its bank has a reset value. Each power-only term that the sign-off's mutant check draws and the bench cannot see is proved equivalent by ``make mutant-proofs``, and the proofs' idle sets are redone where a gate changes what they assume.
     - The sign-off's mutant check on the release 2.0 RTL, and the proofs in CI.
   * - P5
     - The gate cell speeds up about 2.9 times from ss to ff against about 2.3 for the pad cells, so a gate in place of a pad brings an SRAM pin about 35 ps earlier at ff against its capture registers, more than release 1.4's worst lead of +0.029 ns.
     - medium
     - The gate stands after the capture taps, at the end of the port's branch, and the aims move: each read port trails its capture registers by 0.3 ns at ss instead of 0.2 ns, with the registers at 2.40 ns and the pins at the planned 2.75 ns.
     - The clock report's read-capture relation at ss, tt and ff on the routed layout, and ``make clock-report-bad``.
