Camas-MUD integration notes
===========================

Camas-MUD is one hard block, ``camas_mud``, in sky130hd with its eight SRAMs inside. Samples from the channelizer enter on the west edge, soft bits leave for the channel decoder on the east edge, and software reaches the registers over AXI4-Lite on the north edge. The clock, core reset and test pins stand together at the south centre. These notes are for the chip's integration and clock owners. What is seen at the ports is specified in the Camas-MUD interface document, and the design in the Camas-MUD plan.

Releases 1.1 (commit 46fc505) and 1.2 (commit d21b1fd) were full layouts, each signed off by its release run (runs 12 and 13). Release 1.2 added 1,972 spare cells in the base layers (Spare cells, below) and a 20% slew margin in the repair after routing. Releases 1.3 and 1.4 changed only the metal of release 1.2, for register revisions 0x02 and 0x03 (Camas-MUD plan, Revisions in metal), and kept its ports, pins, abstract and scan chains. Release 2.0 is a new layout of revision 0x03 made for power, and is not yet released (Release 2.0, below).

Outside the section on release 2.0, the figures below are those of release 1.4 and come from run 18, its recorded run at commit 4f2cff7, where no other run is named. Both of its sign-off configurations ended SIGNOFF PASS, and every project check passed. They stand until release 2.0 is released, and its release run refreshes every table below.

Views
-----

``make views`` builds the package into ``build/camas_mud/handoff/`` from the layout that this checkout builds, and ``make views-check`` checks it. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``camas_mud.gds``
     - the layout with the cell and SRAM layouts merged
   * - ``camas_mud.lef``
     - abstract: signal pins, VDD and VSS as their met5 straps, met1 to met4 blocked over the die
   * - ``camas_mud.v``
     - gate netlist without the fill and tap cells
   * - ``camas_mud_physical.v``
     - gate netlist with the fill and tap cells and every supply connection (the layout has no decap cells)
   * - ``camas_mud_<corner>.spef``
     - parasitics: ss with maximum RC, tt nominal, ff minimum RC, with the kit's via resistance
   * - ``camas_mud_<corner>.lib``
     - timing model in functional mode
   * - ``camas_mud_<mode>_<corner>.sdc``
     - constraints of the func and shift modes
   * - ``camas_mud_clock_schedule.csv``
     - planned and achieved latency of every sink group at ss and ff
   * - ``camas_mud_spares.csv``
     - every spare and tie cell with its kind, master, group, placement origin, orientation and use (see Spare cells)

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The SRAMs have a typical Liberty view only, which serves all three.

Timing models
^^^^^^^^^^^^^

Each model was written with one corner loaded and without driving cells on the inputs. Its setup and hold checks contain the block's own 5% OCV, and its clock-to-output arcs are nominal, so the chip's derates apply to those arcs as to any cell. The models follow the layout tool's timing, whose hold checks can come out a little pessimistic against OpenSTA. On six port paths across the three functional clocks (run 18) no arc was more than 0.0034 ns optimistic, and the largest pessimism was 0.0245 ns, on the hold check of ``cfg_wvalid`` at ss.

Constraints
^^^^^^^^^^^

There is one SDC for each mode and corner. Each file stands alone: it sources nothing, and the clock definitions, port budgets and exceptions are written out with their reasons as comments. Our own SDC counts every port budget from the clock arrival at the port register nearest the mean, which it measures when it is read. The delivered file carries that arrival as a number measured on the final layout at its own corner, the late arrival for ``-max`` and the early one for ``-min``, and lists it in its header. A file therefore holds only at its own corner. In run 18 the setup and hold slack of every port under a delivered file equalled the one under our own SDC within 0.0005 ns, in both modes at all three corners, and every delivered file loaded without warnings.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - port
     - period
     - source and relation
   * - ``clk_core``
     - 12.0 ns
     - chip PLL
   * - ``clk_cfg``
     - 24.0 ns
     - ``clk_core`` halved at the chip clock generator, rising edges aligned with ``clk_core`` at the ports
   * - ``clk_rx``
     - 19.23 ns
     - channelizer clock, asynchronous to the other two
   * - ``scan_clk``
     - 40.0 ns
     - tester clock, used only with ``test_mode`` high (shift)

Each functional clock passes a multiplexer next to its port, which selects ``scan_clk`` while ``test_mode`` is high. Paths between ``clk_core`` and ``clk_cfg`` are timed as synchronous, with both clocks defined at their own ports from time 0. ``clk_rx`` crosses only through synchronizers and the sample FIFO.

The achieved insertion, from each clock port to the clock pins of its sinks, comes from the delivered schedule of run 18 (ns):

.. list-table::
   :header-rows: 1

   * - port
     - sink group
     - sinks
     - planned at ss
     - ss min
     - ss mean
     - ss max
     - ff min
     - ff mean
     - ff max
   * - ``clk_core``
     - unscheduled registers
     - 9,525
     -
     - 2.330
     - 2.647
     - 2.865
     - 0.845
     - 0.963
     - 1.034
   * - ``clk_core``
     - ``sram_clk`` (SRAM clock pins)
     - 16
     - 2.75
     - 2.683
     - 2.781
     - 2.818
     - 0.965
     - 1.021
     - 1.073
   * - ``clk_core``
     - ``trellis_acs`` (path metrics)
     - 384
     - 2.60
     - 2.571
     - 2.650
     - 2.721
     - 0.917
     - 0.945
     - 0.972
   * - ``clk_cfg``
     - all
     - 261
     -
     - 2.269
     - 2.545
     - 2.629
     - 0.820
     - 0.926
     - 0.954
   * - ``clk_rx``
     - all
     - 354
     -
     - 2.496
     - 2.523
     - 2.554
     - 0.939
     - 0.950
     - 0.961
   * - ``scan_clk``
     - all, in shift
     - 10,540
     -
     - 2.477
     - 2.848
     - 3.072
     - 0.899
     - 1.039
     - 1.150

The chip's tree treats each clock port as one sink and must balance it against these figures:

- ``clk_core`` reaches the block's registers 2.65 ns after its port at ss (mean), within 2.0 to 3.2 ns at every sink, which is the window that the channelizer's and decoder's trees are built to. The port register that the budgets count from is listed in each SDC header (2.78 ns late and 2.51 ns early after the port at ss in run 18).
- ``clk_cfg`` must reach its port edge-aligned with ``clk_core`` at its port. Inside the block its registers lie 0.10 ns before the ``clk_core`` mean at ss (0.05 ns at tt, 0.04 ns at ff). The mean includes the registers that read back the coefficient SRAM, which hang from a trunk of their own about 0.2 ns ahead of the others. The worst crossing slacks of run 18 let ``clk_cfg`` arrive up to 0.575 ns later or 0.155 ns earlier than ``clk_core`` at the ports, both set by hold at ff:

  .. list-table::
     :header-rows: 1

     * - crossing (ns)
       - ss
       - tt
       - ff
     * - ``clk_core`` to ``clk_cfg``, setup
       - 1.881
       - 3.681
       - 4.143
     * - ``clk_core`` to ``clk_cfg``, hold
       - 2.090
       - 0.987
       - 0.575
     * - ``clk_cfg`` to ``clk_core``, setup
       - 2.355
       - 7.055
       - 8.931
     * - ``clk_cfg`` to ``clk_core``, hold
       - 0.530
       - 0.248
       - 0.155

  In release 1.4 the register port's read-back from the coefficient SRAM also depends on this alignment, which the table does not show: the SRAM starts a second access at the ``clk_cfg`` edge that takes the read word, and the read-back registers take that edge before the SRAM pin only while ``clk_cfg`` arrives within their read-capture lead of ``clk_core``, a few hundredths of a nanosecond at ff (0.040 ns on the first layout of release 2.0, run 21). A ``COEF`` read can then return a corrupted word on fast silicon when ``clk_cfg`` arrives later. Release 2.0 removes the dependence (Release 2.0, below).

  Two rows moved by more than 0.01 ns with release 1.3, and we timed run 15's hand-off views again to find the paths. The worst ``clk_core`` to ``clk_cfg`` setup path at ss now ends at the master enable's flop. It starts at the sequencer's table-in-use flags and passes the IRQ_ENABLE write select and three of the new spares. Release 1.2 had 2.580 ns there, at a coefficient read-back register. The hold figures of release 1.2 (0.517 ns at ff) were set by ``cfg_irq``, whose path now passes one more gate, and ``cfg_bresp[1]`` sets them instead.

- ``clk_rx`` may have any phase. Its port budget counts from its own port register, 2.65 ns late and 2.39 ns early after the port at ss.
- ``scan_clk`` drives every register through the multiplexers in shift, with the port's own buffer in front. Its insertion is 2.48 to 3.07 ns at ss, under the 3.2 ns target, and its port register lies 2.99 ns late and 2.70 ns early after the port at ss.

Port budgets
------------

A budget is the time outside the block, counted from the clock arrival at the port registers. Minimum delays are 0 ns on every budgeted port.

.. list-table::
   :header-rows: 1
   :widths: 9 22 35 12 11 11

   * - mode
     - interface
     - ports
     - clock
     - input (ns)
     - output (ns)
   * - func
     - samples, west
     - ``rx_data``, ``rx_carrier``, ``rx_burst_start``, ``rx_valid``
     - ``clk_rx``
     - 8.7
     -
   * - func
     - soft bits, east
     - ``sb_ready`` in, ``sb_data`` and ``sb_valid`` out
     - ``clk_core``
     - 5.4
     - 5.4
   * - func
     - AXI4-Lite, north
     - every ``cfg_*`` port
     - ``clk_cfg``
     - 12.0
     - 12.0
   * - func
     - scan chains 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 6.0
     - 6.0
   * - func
     - scan chain 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_cfg``
     - 12.0
     - 12.0
   * - func
     - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_rx``
     - 9.615
     - 9.615
   * - shift
     - every data port
     - ``scan_in``, ``rx_*``, ``sb_*`` and ``cfg_*`` inputs, ``scan_out``, ``sb_*`` and ``cfg_*`` outputs
     - ``scan_clk``
     - 20.0
     - 20.0

In shift the tester holds the functional inputs steady and ignores the functional outputs, so only the scan ports carry data. Every input is assumed driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF, in both modes, and transitions are held to 1.0 ns inside the block.

The reset ports are asynchronous. Each enters the first stage of its own domain's synchronizer, and the wire from the port is bounded by one period of that domain (12.0, 24.0 and 19.23 ns in func, 40.0 ns in shift) with no hold requirement. ``test_mode`` and ``scan_en`` are held constant in each mode and carry no budget.

Resets
------

Each reset may assert and release at any time, alone or with the others, and is synchronized on both edges inside its own domain. The interface document (Resets) gives the full behaviour. In short:

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - reset
     - domain
     - minimum low
     - what it does alone
   * - ``rst_core_n``
     - ``clk_core``
     - 200 ns (16 cycles)
     - The core returns to idle, the running burst and queue are dropped without records, the record buffer and sample FIFO are emptied, and ``sb_valid`` is low until the release. SRAM contents are kept, and AXI accesses to core resources complete with SLVERR.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 200 ns (8 cycles)
     - The registers return to their reset values, every carrier and table is disabled, and the AXI ready outputs stay low. A running burst finishes on the settings it copied.
   * - ``rst_rx_n``
     - ``clk_rx``
     - 200 ns (10 cycles)
     - The sample FIFO is cleared and samples are ignored. Every open window is dropped with reason 3, and each carrier restarts at its next ``rx_burst_start``.

No port accepts a transfer while the logic behind it is in reset, and each domain takes transfers again within four of its own cycles after its release.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The cells connect through VPWR and VPB, VGND and VNB, and the SRAMs through ``vccd1`` and ``vssd1``. The block's grid has 0.48 um met1 rails, vertical met4 straps of 1.6 um at a 55.2 um pitch, and horizontal met5 straps of 3.2 um at an 82.8 um pitch for each net. The met5 straps cross the whole die, from x = 0 to 2,845.10 um, and are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - met5 straps
     - first centre (y, um)
     - last centre (y, um)
     - pitch (um)
     - width (um)
   * - ``VSS``
     - 26
     - 52.28
     - 2,122.28
     - 82.8
     - 3.2
   * - ``VDD``
     - 26
     - 93.68
     - 2,163.68
     - 82.8
     - 3.2

The chip's met5 straps must continue every block strap at the same height and width on both the west and the east edge. Our IR analysis fed each strap at both ends and took the chip's strap pitch to be ours, so a chip grid that joins the block at one edge only, or at another pitch, is not covered by it.

The sign-off's static drop in run 18 was 9.55 mV (0.53%) on VDD and 11.4 mV (0.64%) on VSS at tt, against 3% on each rail, both worst at the coefficient SRAM. The analysis fed every met5 strap at both ends (52 points per net) and took 144.5 mW at tt on the activity of the bench's workload run. Of this, 97.8 mW is in the SRAMs, which is their Liberty power plus 9 mW for each of the six 512x32 SRAMs and 6 mW for each of the two 256x32 SRAMs (66 mW). The drops of the block and the chip add, so the chip's own drop to the strap ends comes on top of these.

Test
----

Eight scan chains are stitched by location. Each holds the registers of one clock domain, so shift needs no lockup latch. Lengths are those of release 1.2, which releases 1.3 and 1.4 keep, and all eight shifted clean in simulation of the final netlist. The 51 free spare flops stand outside the chains with clock, data, scan data and scan enable tied low, and the scan check lists them. The master enable that revision 0x02 added and revision 0x03 keeps (``spare_51_flop_0``) is also outside the chains, with its scan data and enable on its tie, and the scan and shift capture checks name it with that reason.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock in func
     - registers
   * - 0, 2 and 4
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk_core``
     - 1,651 each
   * - 1, 3 and 5
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk_core``
     - 1,652 each
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk_cfg``
     - 260
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_rx``
     - 354

``test_mode`` is static. When it is high, every register runs on ``scan_clk``, and the resets and SRAM selects are held inactive. ``scan_en`` high shifts the chains and opens the clock gates. Shift runs at 25 MHz (``scan_clk``, 40.0 ns). Shift is the only test mode that the constraints time, so capture cycles under ``test_mode`` carry no constraint of ours. In functional mode ``test_mode`` and ``scan_en`` must be held low, and ``scan_out`` follows the last register of each chain without meaning.

Spare cells
-----------

The base layers carry groups of spare cells for a change in the metal layers alone. Each group has two ``inv_2``, one each of ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``xor2_2``, ``mux2_2``, ``a21oi_2``, ``o21ai_2`` and ``buf_4``, and a ``conb_1`` tie cell. Some groups also have an ``sdfxtp_1``. Every spare input, including the flop's clock, data, scan data and scan enable, is on the low output of the group's tie cell (net ``spare_G_lo``), and every spare output is open. Instances are named ``spare_G_KIND_I`` and ``spare_G_tie``. Every logic cell lies within 150 um (Manhattan) of a spare of each gate kind and within 300 um of a spare flop, and ``make check-spare-reach`` measures that on the final layout together with the free routing tracks around each group.

The hand-off package holds ``camas_mud_spares.csv``: instance, kind, master, group, placement origin (um), orientation and use of every spare and tie cell. The use is ``used`` where the final netlist wires the cell in, ``freed`` where an earlier revision used it and a later one gave it up, and ``free`` otherwise. A freed spare is back on its tie net with its output open and can be taken again. An ECO owner uses it as follows:

- Take the nearest unused spare of the needed kind for each new gate (the CSV's place is the cell's lower left corner, as in the DEF).
- Disconnect the used inputs from the tie net, connect them and the output as the change needs, and leave unused inputs on the tie net.
- A spare flop goes on a clock leaf net of its domain, and gets its scan enable and scan data from the chain it joins, or stays tied low and off the chains. A flop outside the chains must be named in the scan check.
- Reroute only the touched nets, and keep every cell, fill included, where it is.

Release 1.4 uses sixteen spares, fourteen taken by release 1.3 and two by itself, and frees two that release 1.3 had taken (run 18). ``make check-spare-reach`` holds every spare, used or free, to the reach above, as the base layers still promise, and reports the reach to the free spares beside it. On the layout of release 1.4 (the spare reach check in run 18, the recorded run of release 1.4) a later change near ``u_cfg_regs`` finds a free ``nand2`` within 159.7 um, ``buf`` within 196.8 um, ``or2`` within 200.7 um, ``nor2`` within 201.1 um, ``mux2`` within 241.5 um and ``and2`` within 252.5 um, and a free flop within 406.2 um, because each group holds one gate of a kind and the groups there have given theirs up.

Release 2.0
-----------

Release 2.0 is a new layout of register revision 0x03, with new base layers and new metal, made to lower the block's power (Camas-MUD plan, Release 2.0: power). For the chip it changes the following:

- The outline is slightly smaller. Release 2.0's comes from its own synthesis at commit 27215cf (Camas-MUD plan, RTL freeze):

  .. list-table::
     :header-rows: 1

     * - figure (um)
       - release 1.4
       - release 2.0
     * - core
       - 2,824.86 x 2,173.28
       - 2,816.58 x 2,167.84
     * - die
       - 2,845.10 x 2,195.04
       - 2,836.82 x 2,189.60

- The pins stand on the same edges, on the same layers and in the same order as in release 1.4. Their positions along each edge follow the new outline.
- The met5 straps keep their width and 82.8 um pitch, 26 for each net at the heights given under Power, and now end at x = 2,835.22 um. The feed points of the sign-off configuration, written from a routed layout of the new outline, lie at both ends of every strap.
- The abstract is new, and so are the GDS, netlists, parasitics, timing models and SDC files of the hand-off package. None of release 1.4's views fits release 2.0.
- The block holds new clock gates, listed below. The clock schedule is unchanged, with the gates' delay counted inside the 2.0 to 3.2 ns of every ``clk_core`` sink.
- The ``clk_cfg`` window is narrower: ``clk_cfg`` may reach its port up to 0.48 ns later or 0.14 ns earlier than ``clk_core`` at its port (below).

The interface revision stays 0x03, ``ID`` reads 0x4D55_4403, and every register behaves as in release 1.4. A window dropped while open is counted in ``DROP_COUNT`` and ``IRQ_STATUS`` and merged into its carrier's pending drop at once, and no longer takes a carrier-queue entry (Camas-MUD interface, Soft-bit records).

Run 24, the recorded run of the release 2.0 candidate (run record 24), which ends SIGNOFF PASS, gives 108.9 mW at tt on the workload (87.2 mW on the ingest-only stimulus, measured on run 23's build of the same layout) and these latencies at ss in functional mode, against the planned ones of the clock schedule. The SRAM part of the power rests on the SRAMs' typical-only views and is an estimate. The candidate is not released (README, Status).

.. list-table::
   :header-rows: 1

   * - group
     - planned (ns)
     - achieved at ss (ns)
   * - ``clk_core`` registers
     - 2.0 to 3.2, within 0.6
     - 2.334 to 2.872
   * - ``sram_clk`` (SRAM clock pins, after their port gates)
     - 2.75 within 0.2
     - 2.701 to 2.884
   * - ``trellis_acs`` (path metrics)
     - 2.60 within 0.2
     - 2.549 to 2.751
   * - ``clk_cfg``
     - under 3.2
     - 2.282 to 2.624
   * - ``clk_rx``
     - under 3.2
     - 2.442 to 2.654
   * - ``scan_clk`` in shift
     - under 3.2
     - 2.482 to 3.091

The ``clk_cfg`` window follows from the worst crossing slacks of run 24's hand-off timing, both ends set by hold at ff (0.486 and 0.146 ns), and ``make views-check`` holds every crossing to it. The register read-back depends on no part of it: the coefficient SRAM's register port is clocked only at the ``clk_core`` edge in the middle of each ``clk_cfg`` access, so the read word holds for a ``clk_core`` period after the ``clk_cfg`` edge that takes it, and the clock report finds 11.57 ns of hold and 2.525 ns of setup at worst with ``clk_cfg`` at either end of the window.

.. list-table::
   :header-rows: 1

   * - crossing (ns)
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

The scan chains are five of 1,650 flops and one of 1,651 on ``clk_core``, one of 261 on ``clk_cfg`` and one of 354 on ``clk_rx``, and the spare fabric has 171 groups with 2,112 cells, ties included, 60 of them flops.

Clock gates
^^^^^^^^^^^

Every gate is the kit's latch-based gate (``sdlclkp``) behind the ``clock_gate`` wrapper and takes ``scan_en`` on its test enable, so in shift every gate is open. The clock gate notes list each gate with its enable and load duty.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - gates
     - clock
     - enable
   * - ``u_cg_estimator``, ``u_cg_trellis`` (as in release 1.4)
     - ``clk_core``, beside its multiplexer
     - the sequencer's unit enables
   * - ``u_cg_port0`` and ``u_cg_port1`` in each SRAM wrapper, 16 in all
     - ``clk_core``, the survivor SRAM's below ``u_cg_trellis``
     - the port's select, so an SRAM port is clocked only in the cycles of its accesses
   * - bank gates ``u_cg_<bank>`` in ``u_cancel``, ``u_formatter`` and ``u_estimator``
     - ungated ``clk_core``
     - the bank's load condition, and inside the estimator also the estimator's own enable

Software
^^^^^^^^

The rule of revision 0x03 still applies. Software written for revision 0x02 that writes ``IRQ_ENABLE`` bit 31 as 1 to unmask must read ``ID`` first, because the bit is a master enable (reset 1) where ``ID`` reads 0x4D55_4402 and a mask (reset 0) where it reads 0x4D55_4403. Software for revision 0x01 that writes every reserved bit as 0 works unchanged (Camas-MUD interface, Registers).

The next revision
-----------------

A change of function after release 2.0 is a revision in metal on its layout, in the form that the Camas-MUD plan gives (Revisions in metal). We add one as follows:

1. At the release, ``make base-digest-update`` writes eco/base_2.0.digest from the recorded run's layout, and the digest is committed. ``make eco-chain`` holds the base layout to it before any step, so no revision can run until it is committed.
2. Make a folder eco/REVISION (for example eco/rev04) with ``rtl.patch``, the RTL and bench changes against rtl/, tb/ and tests/unit/, and ``target.py``, which writes the target netlist on the netlist of the base layout. Every base net that the target reads or rewires is checked by its driver and a digest of its fan-in cone, and a new flop names its clock leaf.
3. Add the revision to ``ECO_REVISIONS`` in flow/eco.mk. ``make eco-chain`` then builds the base, holds it to its digest and applies the patch in build/camas_mud_REVISION. ``make ECO_REV=REVISION eco-reports`` reports the rerouted nets, the slack of every touched net and the changed masks.
4. Write the revision's own sign-off configuration. It reads the design description of the patched copy and the locked limits, its ``[frozen]`` table compares the layout with the base layout, its ``except`` list names exactly the nets of the patch, each with its reason, and its goals allow no cell to be added, removed, resized or moved. The routing report of the step prints those nets.
5. Add back what judged the newest revision in release 1.4 and left with its chain: synthesis of the patched copy, its hand-off package, its sign-off run in ``make signoff``, and CI's bench, coverage and mutants on the copy, whose function is the one that ships. Release 1.4's commit shows the form.

The ECO stage stops on a cell that differs from the base and on an antenna fault, since a diode would be a new cell, and the wiring comparison fails on a net that the router moved although the patch does not touch it. A spare flop that the patch takes stays outside the scan chains and is listed with its reason. Near ``u_cfg_regs`` the second cover of the spare fabric keeps a second spare of each kind within reach (Camas-MUD plan, Revisions in metal). The interface document describes the new revision, and its revision table gains a row.

Pins, layers and keep-outs
--------------------------

Every pin is 0.3 um wide and 1.0 um deep at the die edge, on the kit's track grid, six tracks apart. Positions are pin centres along the edge in run 18, unchanged since run 06 (the abstract of release 1.4 equals that of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 10 9 53 28

   * - edge
     - layer
     - ports, in order
     - span (um)
   * - west
     - met3
     - ``rst_rx_n``, ``rx_burst_start``, ``rx_carrier[2:0]``, ``rx_data[31:0]``, ``rx_valid``
     - y = 1,021.70 to 1,172.66
   * - east
     - met3
     - ``sb_data[39:0]``, ``sb_ready``, ``sb_valid``
     - y = 1,013.54 to 1,181.50
   * - north
     - met2
     - the 107 ``cfg_*`` ports from ``cfg_araddr[0]`` to ``cfg_wvalid``, then ``rst_cfg_n``
     - x = 815.35 to 1,110.67
   * - south
     - met2
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - x = 1,315.83 to 1,362.75
   * - south
     - met2
     - ``clk_rx``, ``clk_cfg``, ``clk_core``, ``rst_core_n``, ``scan_clk``, 20 um apart
     - x = 1,382.53 to 1,462.57

The block routes its signals on met1 to met4, and the abstract blocks these layers over the whole die, so the chip must not route through it on them. Over the block met5 holds only the supply straps and the SRAM grids' own met5 pieces, all part of the VDD and VSS pins. The chip may route met5 between the straps (38.2 um of free width between a VSS and a VDD strap) but must keep its own shapes off the pins. The block needs no keep-out outside its die, but the chip's wires must reach the pins on met2 and met3 at the edge.

Estimates
---------

These figures rest on models that are not fully measured:

- SRAM timing. The kit gives the SRAMs a typical view only (tt, 1.8 V, 25 C), which every corner uses with 10% derates on the SRAMs' own delays. Every path into or out of an SRAM, and every arc of our models that passes through one, is therefore an estimate. The read paths are listed below.
- SRAM input slews. The SRAM view is characterised up to 0.04 ns of input slew and limits the address and mask pins to that, which no kit cell can drive. Each SRAM input is driven by a buffer of its own at the macro edge, which keeps every pin at or under 0.1 ns at ss (0.097 ns at most in the clock report of run 18), and the SDC holds them to 1.0 ns. The SRAM pins' setup and hold are still read off the tables beyond their last point.
- SRAM read-data hold (design review S3, closed by design). How long an SRAM holds its read data after the rising edge is still not measured, and the design no longer depends on it. Every register that captures read data stands at its macro and takes its clock edge before the SRAM pin by at least its hold requirement plus the 0.05 ns hold uncertainty, at ss, tt and ff. A read whose data changed at once after the edge would therefore still meet hold. The read-capture table of the clock report checks this for every read port. In run 18 the smallest lead over that bound was 0.238 ns at ss, 0.086 ns at tt and 0.029 ns at ff, each on the array read port (port 1) of the coefficient SRAM.
- SRAM power. The IR analysis counts the 9 mW and 6 mW of the limits on top of the SRAMs' Liberty power, not a measured figure.

SRAM reads
^^^^^^^^^^

Read data leaves an SRAM after the falling edge and is registered at the next rising edge, so each read has half a cycle. ``make sram-reads`` times every read port in func at ss on the routed layout and the hand-off parasitics, and requires 3.0 ns of setup slack. The last column is the view's clock-to-output at which the path's slack would reach zero, with the SDC's 10% SRAM derate applied on top. Figures from run 18 (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 15 15

   * - SRAM
     - read port
     - setup slack at ss
     - clock-to-output in the view
     - largest clock-to-output tolerated
   * - ``u_sample_store.u_bank0.u_macro``
     - port 1
     - 3.531
     - 0.391
     - 3.602
   * - ``u_sample_store.u_bank1.u_macro``
     - port 1
     - 3.782
     - 0.438
     - 3.877
   * - ``u_sample_store.u_bank2.u_macro``
     - port 1
     - 3.732
     - 0.392
     - 3.785
   * - ``u_sample_store.u_bank3.u_macro``
     - port 1
     - 4.002
     - 0.403
     - 4.041
   * - ``u_coef_store.u_table.u_macro``
     - port 1 (array)
     - 4.057
     - 0.400
     - 4.088
   * - ``u_coef_store.u_table.u_macro``
     - port 0 (register read-back)
     - 2.593
     - 0.418
     - 2.775
   * - ``u_trellis.u_survivor_store.u_ram.u_macro``
     - port 1
     - 4.071
     - 0.362
     - 4.063
   * - ``u_residual_store.u_ram.u_macro``
     - port 1
     - 4.027
     - 0.407
     - 4.068
   * - ``u_formatter.u_buffer.u_macro``
     - port 1
     - 4.351
     - 0.357
     - 4.312

Port 0 of the other SRAMs is written only. The register port's read-back is excepted from the 3.0 ns aim and held to positive slack. Its path crosses the multiplexer that also returns the other registers to ``cfg_rdata``, and its ``clk_cfg`` capture registers must lead the SRAM pin by 0.45 ns, since the two clocks share no path to credit. A register without logic in front of that multiplexer would add a ``clk_cfg`` cycle to every coefficient read over AXI.

Our own transistor-level cut of the macros (SRAM read-data hold record) gave 1.7 to 2.1 ns of clock-to-output at tt and 2.5 to 3.2 ns at ss, where the Liberty gives 0.34 to 0.38 ns at tt. These figures are not used. We required the cut to match the Liberty's clock-to-output within 20% at tt before its figures could be trusted, and it was four to five times higher, from a kit netlist that carries no wiring. With the bit cells' wiring added, no read in the cut finished within half a cycle at ss, which would be a larger risk than the hold if that wiring estimate held. Were the cut's netlist figures right, every read port but the register read-back would still keep positive setup slack at ss, and the read-back would fail above 2.78 ns, inside the cut's 2.7 to 3.2 ns for its macro.

Open items
----------

Neither sign-off configuration has a pending item as of run 18, and every project check of that run passed on both layouts: scan shift on all eight chains, the four-state reset check, hold-buffer area (0.15%), outline, boundary flops, shift capture, spare reach (144.5 um to a gate kind and 275.2 um to a flop at worst), power sources, the clock report in both modes at ss, tt and ff, the SRAM read table and the hand-off view checks. On the layout of release 1.4 the shift capture check found 10,523 scan flops on ``scan_en`` and left out the 51 free spare flops and the master enable's flop. The ECO reports passed there as well (wiring, split nets, slack of the touched nets, the mask lists against releases 1.3 and 1.2 and the abstract against release 1.2), and so did the check of the 0x02 step against release 1.3's digest with its bad inputs.

The hand-off checks of run 06 found the shift SDC loading with 3,024 warnings, because its crossing exceptions named the D pins of every cell, gates included. They now name the registers' D pins alone (commit b82c58f).
