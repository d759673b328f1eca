Run 23: release 2.0 with the drop and read-back mends
=====================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` on an export of 987e16e
(``git archive``, no .git, an empty home folder, its own build folder). Its
RTL has two mends over run 21's:

- The sequencer counts, flags and merges a window dropped while open
  (carrier disabled, receive reset, FIFO overflow, third burst start) at
  its event. Before, every such window took a carrier-queue entry and was
  dropped only at the head of the queue, after the running burst, so
  complete windows behind it met a full queue (reason 1), a clear written
  after the drop did not clear it, and drops of one carrier during a burst
  left as separate headers (commit 712c4e8).
- The coefficient store lets the register port's select reach the macro
  at the first of its two ``clk_core`` edges only, through a ``clk_core``
  register (``cs_seen``) that follows the select. Before, the macro started
  a second access at the ``clk_cfg`` edge at which ``cfg_rdata`` takes the
  read word, so the read-back held only while ``clk_cfg`` reached the block
  within 0.040 ns of ``clk_core`` at ff (commit b3dcc37).

Synthesis gives 69,787 cells with buffers and ties (run 21: 69,635). The layout is the same as that of two earlier builds of the same
RTL, a working build and run 22 (equal final DEF and netlist hashes), so
the figures below that come from the project's checks were read on run
22's build of this layout where run 23's were not yet out.

Tests
-----

``tb/window_drops_tb.sv`` drives cases A to D at the ports and checks
records, drop headers, ``DROP_COUNT`` and ``IRQ_STATUS``. ``make
bench-window-drops`` passes on rtl/ (7 s), and ``make
bench-window-drops-bad`` passes only because each case fails on the
sequencer from before the mend, with the fault's messages, for example::

    ERROR case A: DROP_COUNT 6 reads 0x000, expected 0x302 just after the disable
    ERROR case A: final: carrier 5 drop headers [reason 1 count 1 window 0], expected []
    ERROR case C: final: DROP_COUNT 3 reads 0x301, expected 0x000 at the end
    ERROR case D: final: carrier 5 drop headers [reason 3 count 1 window 0, reason 3 count 1 window 1], expected [reason 3 count 2 window 1]

``tb/coef_port_check.sv``, bound into every run of ``make bench-collision``,
fails a run in which the register port's macro clock rises at a
``clk_cfg`` edge or misses an access. All nine runs pass, with as many
port clocks as register accesses (1,199 for 519 reads and 680 writes in
the tables run), and ``make bench-coef-port-bad`` sees it fail on the
store from before the mend at the first table write::

    BENCH FAIL coefficient port 0 clocked at a clk_cfg edge at camas_mud_tb.dut.u_coef_store.u_port_check

The clock report now judges the read-back registers with ``clk_cfg`` at
both ends of the published window, and the hand-off checks hold that
window to every ``clk_core`` and ``clk_cfg`` crossing slack. With the next
edge of the port at the capture edge, as before the mend, the clock report
fails at every corner (``make clock-report-bad``)::

    FAIL slow: u_coef_store.u_table.u_macro dout0 read-back with clk_cfg 0.48 ns late: hold at u_cfg_regs.cfg_rdata[24]$_DFFE_PP_ 0.543 ns short, with the next SRAM edge 0 clk_core periods after the capture

.. list-table:: Read-back of the register port, clock report on this layout (ns)
   :header-rows: 1

   * - corner
     - hold, ``clk_cfg`` 0.48 late
     - hold, same, port clocked at the capture edge
     - setup, ``clk_cfg`` 0.14 early
   * - ss
     - 11.842
     - -0.543
     - 2.525
   * - tt
     - 11.628
     - -0.591
     - 3.554
   * - ff
     - 11.568
     - not run
     - 4.006

The clock window
----------------

The integration notes gave release 1.4's window, 0.575 ns late and 0.155
ns early, derived from run 18's crossing slacks. On this layout the
hand-off timing gives less at ff, so the window check refused 1.4's
window on the working build::

    FAIL ff_n40C_1v95 clk_core to clk_cfg hold slack 0.486 ns under the late end of 0.575 ns
    FAIL ff_n40C_1v95 clk_cfg to clk_core hold slack 0.146 ns under the early end of 0.155 ns

The published window is now 0.48 ns late and 0.14 ns early (commit
63ec4e2), which passes at ss, tt and ff:

.. list-table:: Worst crossing slack, hand-off timing (ns)
   :header-rows: 1

   * - crossing
     - ss
     - tt
     - ff
   * - ``clk_core`` to ``clk_cfg``, setup
     - 2.647
     - 3.687
     - 4.143
   * - ``clk_core`` to ``clk_cfg``, hold
     - 1.731
     - 0.856
     - 0.486
   * - ``clk_cfg`` to ``clk_core``, setup
     - 2.299
     - 6.885
     - 8.760
   * - ``clk_cfg`` to ``clk_core``, hold
     - 0.435
     - 0.229
     - 0.146

The sign-off's worst hold paths at ss in both modes end at the coefficient
SRAM's ``addr0`` pins, which the register port's ``clk_cfg`` registers
drive. Since the port is clocked only between ``clk_cfg`` edges, these
checks at the ``clk_cfg`` edge describe no access, but they stay in the
window as timed.

Other changes before the run
----------------------------

- The shift capture check failed on the working build: the repair drives
  19 scan flops' scan enables through a ``bufbuf_8``, which the check did
  not follow. It now follows every non-inverting buffer (commit ef95dbb),
  and its bad inputs still fail.
- The spare reach and the hand-off timing models, which run 21 missed,
  pass on this layout, so their rows left signoff/pending.

Run 22, ``make signoff SIGNOFF_ARGS=--record`` on an export of ef95dbb,
built this layout, and every project check passed on it. Its sign-off
command was killed for memory after its LVS check, when run 23 was
started beside it, and wrote no verdict. Before that it had printed 29
checks, all passing but ``gatesim``.

Gate-level settings run
-----------------------

``gatesim`` fails two of its 18 items in run 22, the settings test on the
synthesized and on the final netlist from start seed 2::

    fail final/test=settings: fails from seed2: BENCH FAIL drop of carrier 0 window 11 before that window ended (case lastbit after the previous case, 6046013.0 ns)

The RTL fails the same run the same way (the sign-off's bench binary with
``+verilator+seed+1 +test=settings +verilator+rand+reset+2
+verilator+seed+2``). The bench takes a ``CTRL`` write into its window
tracker only once the write response is accepted, and it draws
``cfg_bready`` at random. Here the response waited six ``clk_cfg``
cycles: ``cfg_bvalid`` rose at 6,045,870 ns and the handshake came at the
``clk_cfg`` edge of 6,046,014 ns. The block had dropped the disabled
carriers' open windows at the write's edge and sampled the header of
carrier 0's window 11 on ``sb_data`` 1 ns before that handshake. The same
seed on the sequencer from before the mend passes, with that header 24 ns
after the handshake and the four carriers' drops in four headers of count
1. The block reports the drop after the write has taken effect (the edge
that raises ``cfg_bvalid``), so we take this for a race of the locked
bench and list both items in signoff/pending with that reason.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks passed, ``gatesim`` open on the two pending items
   * - setup, func at ss
     - +0.733
     - +1.035
   * - setup, shift at ss
     - +5.36
     - +5.954
   * - hold, func and shift at ff
     - +0.112, +0.082
     - +0.104, +0.110
   * - power at tt, workload
     - 110.01 mW
     - 108.94 mW
   * - cells after synthesis
     - 69,635
     - 69,787
   * - ``clk_core`` at ss, spread
     - 2.332 to 2.856, 0.523
     - 2.334 to 2.872, 0.538
   * - ``sram_clk``, ``trellis_acs`` from plan
     - 0.069, 0.171
     - 0.134, 0.151
   * - read capture, worst lead at ff
     - +0.040 (register port)
     - +0.057 (sample bank 1); the register port is judged in the window
   * - register port read-back setup at ss
     - 2.54
     - 2.665
   * - other SRAM read setup at ss
     - 3.53 to 4.21
     - 3.553 to 4.238
   * - spare reach, gates and flop
     - 159.0 (missed), 275.7
     - 149.9, 284.2
   * - second cover of ``u_cfg_regs``
     - 127.8 to 140.8, 274.5
     - 129.6 to 137.7, 264.4
   * - hand-off models
     - ``sb_valid`` 0.0106 optimistic (missed)
     - every arc within 0.01 optimistic
   * - IR drop, worse rail
     - 0.45%
     - 0.47% (8.53 mV, VSS)
   * - DRC, LVS
     - clean
     - clean (0 DRC violations, LVS 11 of 11)

Power
-----

``make power-breakdown`` and ``make power-ingest`` on run 23's layout and
its sign-off folder meet the sign-off's total to 0.000 mW. The mends move
the power little: the register port takes one SRAM access where it took
two, and lost windows no longer pass the queue.

.. list-table::
   :header-rows: 1

   * - class (mW at tt)
     - run 21, workload
     - run 23, workload
     - run 23, ingest-only
   * - SRAM allowance of the limits
     - 66.000
     - 66.000
     - 66.000
   * - SRAM clock pins
     - 1.252
     - 1.247
     - 0.060
   * - register clock pins
     - 16.677
     - 16.650
     - 8.149
   * - clock tree buffers and inverters
     - 8.548
     - 8.075
     - 5.500
   * - clock net wire and sink pins
     - 10.358
     - 10.075
     - 6.712
   * - clock gates
     - 0.457
     - 0.414
     - 0.363
   * - delay pads
     - 0.305
     - 0.151
     - 0.148
   * - combinational logic
     - 5.098
     - 4.984
     - 0.129
   * - register outputs
     - 1.160
     - 1.189
     - 0.017
   * - multiplexers, leakage, SRAM outputs
     - 0.155
     - 0.155
     - 0.145
   * - total
     - 110.010
     - 108.939
     - 87.222

The SRAM part rests on the macros' typical-only views and is an estimate.
In run 21 the four-state ingest-only run left about half of the nets
unknown for the whole window; that count was not made again here.
