Clock gates
===========

Every clock gate of the block is an instance of the ``clock_gate`` wrapper, the kit's latch-based scan gate (``sdlclkp``). The latch is open while the clock is low, so the enable must settle before the rising edge at the gate's clock pin, and a pulse is either passed whole or not at all. The test enable of every gate is ``scan_en``, so every gate is open in shift.

The sequencer's two gates stop whole units between bursts (``u_cg_estimator`` and ``u_cg_trellis``, described in the plan, section Clocking). The gates below stop the clock of one SRAM port between its accesses.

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
     - ``coef_cs``
     - ``u_cfg_regs.coef_cs``, a ``clk_cfg`` register (a timed crossing into ``clk_core``, held for two core edges)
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

Verification
^^^^^^^^^^^^

The wrappers' unit bench (``tests/unit/front/run.sh wrappers_tb``) counts the rising edges at every port clock pin of both wrappers against the selected cycles. It checks that an idle port sees no edge, that back-to-back reads on both ports lose none, that a stopped port holds its last read word, that a read follows a write of the other port, and that ``scan_en`` opens all four port clocks while test mode keeps the array. With the wrappers of release 1.4 it fails on the first of these. The top-level bench, in both simulators, and the collision check bound to every macro pass unchanged.
