Run 06: hand-off views
======================

The package that the chip's owner receives, built under make from a clean
clone at commit 5483828 and checked against the block's own timing:

.. code-block:: text

   make -k BUILD=build/handoff PNR_THREADS=4 ROUTE_THREADS=4 views views-check
   make BUILD=build/handoff PNR_THREADS=4 views-bad

The first command brings the layout up to date first, which took about 2
minutes here because only the last stages had changed, and then the views and
their checks took 19. No sign-off run was made on this layout.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - result
   * - abstract
     - 211 signal pins as in the netlist, VDD and VSS with 26 met5 straps each
       across the die, met1 to met4 blocked over 2,845.1 x 2,195.04 um, no
       met5 blockage: 15 of 15 items pass
   * - netlists
     - logical (fill and tap cells left out) and physical (with them and every
       supply connection); the physical-only cells found are ``fill_1`` to
       ``fill_8`` and ``tapvpwrvgnd_1``, and the layout has no decap cells
   * - parasitics
     - ss with maximum RC, tt nominal, ff minimum RC, each cut layer with the
       kit's via resistance, 139 to 147 MB each
   * - timing models
     - func at ss, tt and ff, each in a session of its own
   * - SDC
     - func (58 constraints) and shift (26) at each corner
   * - clock schedule
     - 10 rows, merged from the clock report's four tables

Port budgets
------------

The project's SDC sources the sign-off helper, which puts each port delay on
the clock arrival at the port register nearest the mean. Our first generator
wrote the mean itself, taken at ss for -max and at ff for -min. On a trial
build of the same flow, OpenSTA then read every input setup slack 0.145 ns
higher and every output setup slack 0.145 ns lower than under the project's
SDC, because a reference pin counts with its late arrival, 5% above the mean
under OCV. The same file read a hold miss of -1.32 ns on every input at ss,
where hold is signed off too, since it carried the fast corner's arrival.

The generator now takes the register that the helper picks, with its late
arrival for -max and its early one for -min, and writes one file per mode and
corner. A check times every port under both SDCs. The first version compared
only the worst port of each clock, and a spoilt SDC with the sample budget
0.1 ns longer passed it, because the worst ``clk_rx`` input is ``scan_in[7]``.
It now compares the setup and hold slack of every port.

.. list-table::
   :header-rows: 1

   * - input setup slack, ``clk_core``, ss
     - project's SDC
     - delivered SDC
   * - trial build, mean at ss and ff
     - 1.2578
     - 1.4030
   * - trial build, register arrival per corner
     - 1.2578
     - 1.2580
   * - run 06, worst difference over 211 ports, both modes, three corners
     -
     - 0.0005 ns

The header of each delivered file lists the arrivals it used, for example at
ss in func:

.. code-block:: text

   #   clk_cfg   late  2.984 ns, early  2.696 ns at u_cfg_regs.coef_addr[5]$_DFF_P_/CLK
   #   clk_core  late  2.929 ns, early  2.648 ns at u_cancel.wr_data[3]$_DFFE_PP_/CLK
   #   clk_rx    late  3.001 ns, early  2.712 ns at u_rx_front.storage[4][1]$_DFFE_PP_/CLK

Timing models
-------------

The check reads each arc at zero slew and no external load from the model,
and the block's own figure for the same port from OpenSTA on the routed
netlist and the corner's SPEF. Two faults of our own came out first:

- The model keeps the SDC's 5% OCV in its setup and hold checks and writes its
  clock-to-output arcs without it, so that the chip's derates can apply
  there. With the derates on, the block's ``sb_valid`` arrival at tt stood
  0.239 ns above the model. The output figures are now taken with the
  derates removed.
- A load changed after the first timing query was not seen by the timing
  session, so every output read 0.046 ns late. All ports are now set first.

After that, setup and output arcs agreed within 0.012 ns, but the hold checks
of ``sb_ready`` and ``cfg_wvalid`` came out pessimistic, by up to 0.057 ns on
an earlier build. The model is the layout tool's own timing: its hold figure
for ``sb_ready`` equals the tool's ``report_checks`` to the picosecond, and
the tool's early delay of one ``a22o_1`` stage on that path is 0.029 ns
shorter than OpenSTA's. A model may therefore be up to 0.10 ns pessimistic
and no more than 0.01 ns optimistic. All 36 arcs pass:

.. code-block:: text

   corner         port             clock     kind       model     block  pessimism
   ss_100C_1v60   cfg_wvalid       clk_cfg   hold      1.7550    1.7305    +0.0246 PASS
   ss_100C_1v60   rx_valid         clk_rx    setup    -0.8536   -0.8510    -0.0026 PASS
   ss_100C_1v60   sb_valid         clk_core  min       4.0697    4.0671    -0.0027 PASS

The full table is build/handoff/reports/handoff_models.rpt.

Crossings and clocks
--------------------

The same sessions give the worst slack of the register paths between
``clk_core`` and ``clk_cfg``, which bounds the skew the chip may leave between
the two ports (ns):

.. list-table::
   :header-rows: 1

   * - path
     - ss
     - tt
     - ff
   * - ``clk_core`` to ``clk_cfg``, setup
     - 2.509
     - 3.629
     - 4.126
   * - ``clk_core`` to ``clk_cfg``, hold
     - 1.612
     - 0.782
     - 0.464
   * - ``clk_cfg`` to ``clk_core``, setup
     - 2.327
     - 7.043
     - 8.930
   * - ``clk_cfg`` to ``clk_core``, hold
     - 0.853
     - 0.402
     - 0.225

The clock report on this layout passes every func target at ss, tt and ff
and fails in shift: ``FAIL slow: scan_clk insertion 3.420 ns over 3.2``. The
views target goes on with what was measured, so the delivered table carries
that figure.

What failed or went unchecked
-----------------------------

- The shift SDC of every corner loads with 3,024 warnings such as
  ``'_064210_/D' is not a valid endpoint``, so views-check fails there. The
  crossing exceptions of constraints/shift.sdc name ``[get_pins
  -hierarchical */D]``, which also takes the D inputs of ``nand4`` and
  ``or4`` gates. The project's own SDC gives the same warnings in a fresh
  session, so the generator is not the cause. On an earlier build
  ``[get_pins -of_objects [all_registers -cells] -filter "lib_pin_name ==
  D"]`` gave the 10,425 register D pins and loaded clean.
- Each check failed on its spoilt input: the abstract with met3 open and met5
  blocked, the SDC with a ``source`` line and a unit the netlist lacks, the
  SDC with the sample budget 0.1 ns longer (37 ports over), the ff model
  against the ss figures (all 12 arcs, 0.26 to 4.72 ns off), and a clock
  table without ``trellis_acs``.
- The GDS is the one of ``make gds``, linked in, and was not checked again.
  The abstract was not tried in a chip-level placement or route.
- The SPEF was not compared with the sign-off command's own extraction, and
  the models were compared on six ports only.
- The IR drop was not run on this layout. The integration notes quote run 05.
