Run 11: read capture at the SRAMs, the lower tree and the recorded run
======================================================================

Release 1.0 (run 10) missed one target and rested on two weak points. In
shift, ``scan_clk`` reached 3.351 ns at ss against 3.2 ns. The SRAM read
paths kept only 1.0 to 2.3 ns of setup slack against a view whose
clock-to-output (0.34 to 0.38 ns) is typical only and which our own
transistor-level cut put four to five times higher. And the record of run 10
was committed after the release commit, so that commit failed its own
``record`` check when rebuilt.

This run covers the changes made against these, judged on the working layout
(``make route`` and ``make clock-report`` on ``final.def``, each extracted at
its corner), and the recorded run on a clean clone at 90da275.

Cause
-----

The clock path of the latest shift sink, listed by the clock report stage by
stage, showed where the time went (run 10's layout, ss, shift):

.. code-block:: text

   latest sinks of scan_clk at slow:
        3.385  u_formatter.u_buffer.u_macro/clk1
     clock path of u_formatter.u_buffer.u_macro/clk1, from the sink back to the port:
        3.554  sky130_fd_sc_hd__clkbuf_2            branch_3_end/X
        3.336  sky130_fd_sc_hd__clkdlybuf4s50_1     branch_3_pad21208/X
        2.420  sky130_fd_sc_hd__clkbuf_16           branch_3_3/X
        2.011  sky130_fd_sc_hd__clkbuf_16           branch_3_2/X
        1.586  sky130_fd_sc_hd__clkbuf_16           branch_3_1/X
        1.144  sky130_fd_sc_hd__clkbuf_16           sram_root_0/X
        0.714  sky130_fd_sc_hd__mux2_8              u_clkmux_core.u_cell/X
        0.288  sky130_fd_sc_hd__clkbuf_16           input12876/X
        0.000  port                                 scan_clk

(arrivals at each output, late, with the SDC's derates). The SRAM pins were
the latest sinks because they had to follow the latest register that
captured their data, and those registers sat at the far ends of the estimator
and trellis trees. The scan port's buffer adds its delay to every sink in
shift. Among the registers, the slowest trees were the two gated ones, each
with the multiplexer, the gate, a trunk and two or three tree levels, and the
padded trees came out about 0.15 ns later routed than on the placement
estimate, because their delay cells are slower on real wires.

Fix
---

- RTL: the sample store registers each bank's read data at its own macro,
  with the bank select after the registers (4d3b516), and the register port's
  read-back meets a single multiplexer in RTL (39aab88). The bench, coverage
  and mutants (26 of 30) are unchanged.
- Placement: every cell between an SRAM's read data and its capture registers
  moves to the macro edge beside its data pin before the scan chains are
  stitched, 10 um clear of the halo.
- Clock tree: the capture registers hang from their SRAM's own branch ahead of
  its delay cells, padded to the register target, with the SRAM pin 0.2 ns
  after them. The ``clk_cfg`` read-back registers get a trunk of their own
  0.2 ns ahead of their domain. Trunks repeat every 2,200 um, which makes the
  trellis trunk one stage (0.2 ns off that tree). The scan port buffer is a
  ``buf_12`` (0.04 ns earlier than ``clkbuf_16``). Trees aim 0.25 ns under
  the slowest tree on the estimate, and the post-route trim now sizes every
  pad cell of a chain, registers first and SRAM pins last.
- Checks: the clock report lists the latest sinks of each group with the
  clock path of the latest one, and judges the read-capture relation with
  hold: each capture register's latest clock plus its hold requirement and
  the 0.05 ns hold uncertainty against its SRAM pin's earliest clock, with
  derates, crediting only the common path, at ss, tt and ff.
  ``make clock-report-bad`` fails it (1.019 ns at ss). ``make sram-reads``
  gives the read table.

Tried and dropped, each on the placement estimate: splitting the gated trees
into regions of 400 registers (the gate then drives up to nine trunks, and the
trees came out 0.1 to 0.4 ns slower); leaves of 32 with nodes of 16, or a top
level of 24 or 32 buffers (0.04 to 0.16 ns slower); nodes of 8, leaves of 14
or a node span of 300 um (no gain). A margin of 0.15 ns between a capture
register and its SRAM pin missed the hold relation at ff by up to 0.066 ns,
and with no pad cell on a read branch the trim had nothing to size there.
Global routing after repair overflowed by one met1 track in the dense logic
south of the array twice, with the stock number of rip-up rounds and with
twice as many. With met1 reduced by 0.10 instead of 0.15 it routed without
overflow.

Result
------

The working layout at a51037f (the same files as 90da275), ss unless given:

.. code-block:: text

   group         sinks  planned      min     mean      max   spread    error     slew
   clk_core       9525        -    2.349    2.648    2.863    0.514        -    0.158
   clk_rx          354        -    2.505    2.533    2.565    0.061        -    0.096
   clk_cfg         260        -    2.292    2.519    2.592    0.300        -    0.129
   sram_clk         16     2.75    2.682    2.762    2.800    0.118    0.068    0.145
   trellis_acs     384     2.60    2.588    2.663    2.733    0.146    0.133    0.152
   (shift)
   scan_clk      10539        -    2.501    2.848    3.070    0.568        -    0.158

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11 (working layout)
   * - ``scan_clk`` in shift, latest sink at ss
     - 3.351 ns
     - 3.070 ns
   * - ``clk_core`` registers at ss
     - 2.60 to 2.99 ns
     - 2.35 to 2.86 ns
   * - ``sram_clk`` at ss (plan)
     - 2.96 to 3.10 ns (3.05)
     - 2.68 to 2.80 ns (2.75)
   * - ``trellis_acs`` at ss (plan)
     - 2.81 to 2.99 ns (2.90)
     - 2.59 to 2.73 ns (2.60)
   * - worst read-capture hold slack with zero output hold
     - not measured
     - +0.024 ns at ff (record buffer, port 1), +0.080 ns at tt, +0.250 ns at ss
   * - SRAM read setup slack at ss
     - 1.04 to 2.33 ns
     - 3.54 to 4.41 ns, register port read-back 2.61 ns

The latest sink in shift is now a register of the gated estimator tree, the
slowest tree, which has no pad cell (mid-point latencies at each output, ss):

.. code-block:: text

   latest sinks of scan_clk at slow:
        3.070  u_estimator.u_solver.v_im[4][23]$_DFFE_PP_/CLK
     clock path of u_estimator.u_solver.v_im[4][23]$_DFFE_PP_/CLK, from the sink back to the port:
        3.066  sky130_fd_sc_hd__clkbuf_16           clk_core_tree0_L0_269/X
        2.682  sky130_fd_sc_hd__clkbuf_16           clk_core_tree0_L1_33/X
        2.173  sky130_fd_sc_hd__clkbuf_16           clk_core_tree0_L2_8/X
        1.499  sky130_fd_sc_hd__clkbuf_16           gate_trunk_0_1/X
        0.984  sky130_fd_sc_hd__sdlclkp_4           u_cg_estimator.u_cell/GCLK
        0.622  sky130_fd_sc_hd__mux2_8              u_clkmux_core.u_cell/X
        0.235  sky130_fd_sc_hd__buf_12              input12785/X
        0.000  port                                 scan_clk

Lowering it further needs a shallower estimator tree (6,319 registers under
one gate), which none of the shapes tried above gave.

The register port's read-back keeps 2.61 ns, under the 3.0 ns aim. Its
registers stand at the macro, but the path crosses the multiplexer that also
returns the other registers (two cells after synthesis, 0.86 ns), and its
capture clock must lead the SRAM pin by 0.45 ns, since the two clocks share no
path to credit. A register without logic in front would add a ``clk_cfg``
cycle to every coefficient read over AXI, so it was not added. The read
table lists the port as excepted, held to positive slack, and it tolerates a
clock-to-output of 2.80 ns at ss against 3.61 to 4.37 ns for the others.

The recorded run
----------------

A clean clone at 90da275, ``make signoff SIGNOFF_ARGS=--record`` (about 70
minutes), which wrote runs/signoff.csv, committed as 46fc505. It built the
same layout as the working one above, to the last digit of the clock report,
and ended SIGNOFF PASS, 29 checks passed, ``record`` not compared since the
run wrote it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 685 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  lvs          11 of 11 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2704 s
   PASS  rtl          7 of 7 items passed, 2805 s
   SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.013 ns at ss (func), hold +0.100 ns at ff (func) and +0.108 ns
(shift), 72,874 cells after synthesis and 84,860 placed, 144.4 mW at tt, IR
drop 0.53% (VDD) and 0.64% (VSS), mutants 26 of 30 and 20 of 20 in control,
coverage 98.7% of lines and 96.4% of branches. Every project check passed
after it: the eight chains shift clean, no unknown control output after
reset, hold buffers 0.15% of the cell area, the outline, no asynchronous
flop, all 10,523 registers scan flops on ``scan_en``, the power feed points,
the clock report in both modes at ss, tt and ff, the SRAM read table and the
hand-off views.
