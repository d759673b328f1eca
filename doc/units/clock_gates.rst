Clock gates
===========

Every clock gate of the block is an instance of the ``clock_gate`` wrapper, the kit's latch-based scan gate (``sdlclkp``). The latch is open while the clock is low, so the enable must settle before the rising edge at the gate's clock pin, and a pulse is either passed whole or not at all. The test enable of every gate is ``scan_en``, so every gate is open in shift.

The sequencer's two gates stop whole units between bursts (``u_cg_estimator`` and ``u_cg_trellis``, described in the plan, section Clocking). The gates below stop the clock of one SRAM port between its accesses, or of one register bank between its loads.

SRAM port gates
---------------

Each SRAM wrapper (``sram_512x32``, ``sram_256x32``) clocks its macro's two ports through gates of their own: ``u_cg_port0`` drives ``clk0`` and ``u_cg_port1`` drives ``clk1``. A port's gate is enabled by the port's select (``cs0``, ``cs1``), so the port's clock pin sees exactly the cycles of its accesses. The SRAM views charge the same energy on every edge at a clock pin, selected or not, so the select alone saved nothing.

The macro behaves as before at every access:

- It takes its inputs at the rising edge of an access and reads or writes at the falling edge of the same pulse.
- Its read data appears after that falling edge and changes only after the port's next rising edge. A stopped port therefore holds its last word, and every capture register still takes the word at the edge after the access.
- Test mode still holds both selects off. In shift the port clocks run and the array is left alone.

The survivor SRAM is clocked by the trellis clock, so its two port gates stand below ``u_cg_trellis``. Every other port gate takes ``core_clk``.

Select sources
^^^^^^^^^^^^^^

A port's select is also its gate's enable, and the gate's clock pin leads the SRAM pin by the gate and the branch after it. Every select therefore comes from a register, or from one gate of decode after registers:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - macro
     - port
     - select
     - source
   * - ``u_sample_store.u_bank0`` to ``u_bank3``
     - 0
     - ``write_select[b]``
     - register in ``sample_store``
   * - ``u_sample_store.u_bank0`` to ``u_bank3``
     - 1
     - ``read_select[b]``
     - ``read_bank[b] & (rd0_en | rd1_en)``, one AND-OR of the register ``read_bank`` in ``sample_store``, ``u_estimator.sample_rd_en`` (estimator clock) and ``u_cancel.rd_en``
   * - ``u_coef_store.u_table``
     - 0
     - ``coef_cs`` and not ``cs_seen``
     - ``u_cfg_regs.coef_cs``, a ``clk_cfg`` register held for two core edges (a timed crossing into ``clk_core``), and ``u_coef_store.cs_seen``, the ``clk_core`` register that follows it, so the gate opens at the first of the two edges only
   * - ``u_coef_store.u_table``
     - 1
     - ``coef_rd_en``
     - ``u_estimator.coef_rd_en`` (estimator clock)
   * - ``u_residual_store.u_ram``
     - 0
     - ``residual_wr_en``
     - ``u_cancel.wr_en``
   * - ``u_residual_store.u_ram``
     - 1
     - ``residual_rd_en``
     - ``u_estimator.residual_rd_en`` (estimator clock)
   * - ``u_trellis.u_survivor_store.u_ram``
     - 0
     - ``acs_valid``
     - ``u_trellis.acs_valid`` (trellis clock)
   * - ``u_trellis.u_survivor_store.u_ram``
     - 1
     - ``read_enable``
     - ``u_trellis.u_traceback.rd_en`` (trellis clock)
   * - ``u_formatter.u_buffer``
     - 0
     - ``write_cs``
     - register in ``formatter``
   * - ``u_formatter.u_buffer``
     - 1
     - ``read_cs``
     - register in ``formatter``

Port verification
^^^^^^^^^^^^^^^^^

The wrappers' unit bench (``tests/unit/front/run.sh wrappers_tb``) counts the rising edges at every port clock pin of both wrappers against the selected cycles. It checks that an idle port sees no edge, that back-to-back reads on both ports lose none, that a stopped port holds its last read word, that a read follows a write of the other port, and that ``scan_en`` opens all four port clocks while test mode keeps the array. With the wrappers of release 1.4 it fails on the first of these. The top-level bench, in both simulators, and the collision check bound to every macro pass unchanged.

Register bank gates
-------------------

A bank of registers that loads in few cycles gets a gate of its own, placed in the bank's module and named ``u_cg_<bank>``. Its flops load on the gated clock, so the hold multiplexer in front of each flop goes, while a choice between load values stays. The enable is the union of every condition that loaded the bank before, so every register takes the same values at the same edges as with its hold path. ``~rst_n`` joins the enable only where the bank has a reset value, which among the banks below only the estimator's taps and autocorrelations have.

Inside the estimator a bank gate takes the ungated ``core_clk`` (port ``core_clk``) and has the estimator's own enable (port ``clock_en``, the enable of ``u_cg_estimator``) as a term of its enable. Its flops thus hang from the core trunk beside ``u_cg_estimator`` and not a gate deeper, since the estimator's tree has no insertion delay to spare in shift (design review, P2).

No gate stands in front of a synchronizer, a register of a clock crossing, a port register or an SRAM read-capture register, the trellis keeps its one gate, and the multiplier array's operands are not held. Each enable is a register or a decode of a few registers, since it must be set up at the gate's clock pin, which leads the bank's flops.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 13

   * - gate
     - flops
     - enable
     - load duty
   * - ``u_cancel.u_cg_count``
     - 22
     - ``start | running`` (``sample``, ``oldest``, ``window_present``)
     - 6.75%
   * - ``u_cancel.u_cg_read``
     - 16
     - ``running`` (``rd_index``, ``read_sample``)
     - 6.71%
   * - ``u_cancel.u_cg_window``
     - 18
     - ``rd_en`` (``regen_sample``, ``delayed_present``, ``delayed_bit``)
     - 6.71%
   * - ``u_cancel.u_cg_regen``
     - 46
     - ``regen_valid`` (``residual_sample``, ``regen_re``, ``regen_im``)
     - 6.71%
   * - ``u_cancel.u_cg_write``
     - 40
     - ``residual_valid`` (``wr_index``, ``wr_data``)
     - 6.71%
   * - ``u_formatter.g_fifo[k].u_cg_fifo``
     - 5 x 40
     - ``fifo_push && fifo_write == k``
     - 0.17% each
   * - ``u_formatter.u_cg_header``
     - 40
     - ``(rec_close && record_open) || drop_valid`` (``ctl_addr``, ``ctl_data``)
     - 0.014%
   * - ``u_formatter.u_cg_base``
     - 8
     - ``rec_open`` (``record_base``)
     - 0.014%
   * - ``u_estimator.u_cg_samples``
     - 704
     - ``clock_en`` and (``sample_arrive_q3 || coef_kind_q3 == C_ROW || noise_turn``) (``sample_buffer``)
     - 14.9%
   * - ``u_estimator.g_training[u].u_cg_training``
     - 2 x 26
     - ``clock_en`` and ``coef_kind_q3 == C_TRAINING && coef_index_q3[0] == u``
     - 0.014% each
   * - ``u_estimator.u_cg_errors``
     - 80
     - ``clock_en && rst_n`` and a training error result (``error_fifo``)
     - 0.29%
   * - ``u_estimator.u_cg_energy``
     - 48
     - ``clock_en && rst_n`` and the energy result of user 0 (``energy0_q``)
     - 0.042%
   * - ``u_estimator.u_cg_noise``
     - 45
     - ``clock_en && rst_n`` and the clear at the end of the autocorrelation or a square result (``noise_sum``)
     - 0.30%
   * - ``u_estimator.g_tap_bank[r].u_cg_tap``
     - 10 x 32
     - ``clock_en`` and (``!rst_n``, the solver's write of tap r, or the estimate row r)
     - 0.042% each
   * - ``u_estimator.g_lag_user[u].g_lag_bank[k].u_cg_lag``
     - 8 x 16
     - ``clock_en`` and (``!rst_n`` or the autocorrelation result of user u at lag k + 1)
     - 0.042% each

The load duty is the share of ``clk_core`` cycles in which the enable is true, counted on the bench's workload run (228,829 cycles after the first reset) by a probe bound to the units. In the same run the estimator's clock ran in 43.7% of the cycles. The training sequences, taps and autocorrelations of the estimator, like the formatter's FIFO entries, stand in a generate block each (``g_training[u].sequence_q``, ``g_tap_bank[r].value_q``, ``g_lag_user[u].g_lag_bank[k].value_q``), so that no memory is written on several clocks. Two registers of ``cancel`` stay on ``clk_core`` with their hold paths (``user`` loads only at ``start`` and ``window_bit`` only while running without a start), since a bank clock would need them held in some of its cycles.

Banks left on their hold paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These banks also load in few cycles of the same run and keep their hold multiplexers for now:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - bank
     - load duty
     - reason
   * - ``u_estimator.mf_z`` (16)
     - 12.4%
     - not yet gated
   * - ``u_estimator.u_solver`` stores (``w_store``, ``l_store``, ``v_re``, ``v_im``, ``w_column``, ``recip``, ``expo``, 2,350 flops)
     - 7.3% together, 4.0% in the accumulation
     - each entry loads on its own condition (the low byte of a ``w_store`` entry apart from its high byte), so removing the hold paths takes about 175 gates, and the mutant proofs' solver facts rest on these stores
   * - ``u_sequencer.det_ss`` (64) and the burst parameters
     - 0.084%, 0.014%
     - not yet gated
   * - ``u_decision_store`` (2 x 148)
     - one bit a cycle in traceback
     - each bit loads on its own index, so a bank gate would keep every other bit's hold path

Bank verification
^^^^^^^^^^^^^^^^^

The synthesized netlist with the gates in ``cancel`` and ``formatter`` is proved equal by the equivalence checker to the RTL before them, which holds each bank with its multiplexer (``make equivalence`` with ``RTL`` set to the earlier copy and ``EQ_NETLIST`` to the new netlist, in a build folder of its own). The same check refuted a netlist whose ``u_cg_write`` was enabled one cycle early (a difference at the residual SRAM's address pins). For the estimator's gates the same check ended without an answer after 15 minutes, as it does on the estimator without any change (mutant notes, Proofs). There we compared every output of the estimator, cancel's write data and ``sb_data`` in every core cycle of the workload run (228,829 cycles) and the cases run (574,834 cycles) with the RTL before the gates, and for the taps and autocorrelations also of the ``reset_alone`` run (335,781 cycles), and found them equal. The synthesized netlist equals its own RTL, the top-level bench passes in both simulators, and the estimator's unit bench passes at 8, 10, 12 and 16 multipliers. The smoke bench of ``tests/unit/control`` checks that every gate in front of registers with a reset value, and both unit gates, are open in each core edge of a reset (``reset_gates_check.sv``), and ``smoke-reset-bad`` shows that check failing on a copy whose estimator gate is closed in reset.
