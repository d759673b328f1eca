Run 13: spare cells in the base layers and the recorded run of release 1.2
==========================================================================

Release 1.1 had no spare cells, so any functional change after hand-off
needed new base layers. This run covers the spare-cell fabric, judged on
working layouts in build folders of their own (``make route`` with the
fabric's settings, then ``make check-spare-reach`` and ``signoff run --only``
on the result), and the recorded run on a clean clone at c5f8d99.

Fabric
------

The mix and the reach are derived in the plan (Spare cells). Each group has
eleven gates and a tie cell, and some a scan flop. What the reach check
found on each try:

.. list-table::
   :header-rows: 1

   * - try
     - groups placed from
     - groups
     - spare cells with ties
     - worst reach, gates (um)
     - cells beyond 150 um
   * - 1
     - global placement, lattice 140 um, 15 um from macros, whole clock strip kept out
     - 132
     - 1,637
     - 519.5
     - 173 to 187 a kind, 117 of them SRAM input drivers
   * - 2
     - after the SRAM input drivers, lattice 140 um, patch beyond 145 um
     - 134
     - 1,678
     - 298.6
     - 13 to 59, repair inverters along the south core edge
   * - 3
     - after timing repair, ports counted, 8 um from macros, corridor 300 um, lattice 136 um, patch beyond 140 um
     - 148
     - 1,841
     - 153.5
     - 1 or 2 on three kinds, a capture register at the survivor SRAM and an inverter in a sample channel
   * - 4
     - as 3, lattice 134 um, patch beyond 138 um
     - 160
     - 1,972
     - 144.5
     - 0

The first fabric was placed before the place stage put a driver at every
SRAM input pin and repaired timing, and those cells stood in the channels
and along the core edge, out of reach. The fabric is now placed after
repair, counts the ports as cells (later repair buffers them), and may stand
in the clock strip north of its first 300 um. Try 4 is the committed
setting. Every kind's count at the final layout equals the count inserted,
so no repair touched a spare.

Try 4 at first missed one electrical item, which try 1 had passed:

.. code-block:: text

   fail slew/shift/ss_100C_1v60: 2 pins over; worst u_sample_store.bank_capture[3][8]$_DFFE_PP_/SCE 1.002 ns (at most 1)

The net is a 620 um branch of the ``scan_en`` tree, from a ``clkbuf_4`` to
the bank 3 and bank 2 capture registers at the macro edges. The post-route
repair had read it under 0.9 ns on its own extraction, so its 10% margin left
it alone. With a 20% slew margin the repair buffers 16 more nets, and
electrical and slack passed on the same layout (setup +0.948 ns, hold +0.099
ns). The first recorded run, started before this change, was stopped.

Recorded run
------------

A clean clone of c5f8d99 ran ``make signoff SIGNOFF_ARGS=--record`` with an
empty environment (flow and hand-off views about 15 minutes, sign-off 44
minutes to its verdict, then the project checks). It ended SIGNOFF PASS and
wrote runs/signoff.csv, which was committed as d21b1fd:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 2249 s
   PASS  rtl          7 of 7 items passed, 2556 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against run 11, the recorded run of release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - setup, func at ss (ns)
     - +1.013
     - +0.948
   * - hold, func at ff (ns)
     - +0.100
     - +0.099
   * - hold, shift at ff (ns)
     - +0.108
     - +0.109
   * - cell area (um2)
     - 774,771
     - 790,979
   * - placed cells
     - 84,860
     - 86,867 (1,972 spare and tie cells)
   * - wire (um)
     - 4.320e6
     - 4.339e6
   * - power at tt (mW)
     - 144.4
     - 144.5
   * - IR drop, worse rail
     - 0.64%
     - 0.64% (11.4 mV)
   * - ``scan_clk`` in shift at ss (ns)
     - 2.50 to 3.07
     - 2.48 to 3.07
   * - read-capture lead at ss, tt, ff (ns)
     - +0.250, +0.080, +0.024
     - +0.238, +0.086, +0.029
   * - SRAM read slack at ss, eight ports (ns)
     - 3.54 to 4.41
     - 3.53 to 4.35
   * - coefficient read-back slack at ss (ns)
     - 2.61
     - 2.59
   * - mutants (all, control)
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20

The setup path is the same multiplier-array path as before, 65 ps slower with
the spares among the logic. Every project check passed on the same build
(``make -k checks power-sources clock-report sram-reads views-check``),
the new reach check included: worst 139.1 to 144.5 um over the ten gate
kinds, 275.2 um to a flop, and at least 463 free met2 tracks and 159 free
met3 tracks within 30 um of every group on the global route.

The clone's disk filled for a moment after the verdict (another build ran
out of space at 23:41). The run's log shows no failed write, and the
release run rebuilt everything from its own clean clone.

Release run
-----------

Release 1.2 is commit d21b1fd: the design files of the recorded run
(c5f8d99), the shared sign-off settings, the make include of the ECO stage,
the tool notes (none of which changes a layout input) and run 13's record in
runs/signoff.csv. A clean clone of d21b1fd with an empty HOME ran
``make signoff SIGNOFF_ARGS=--release``, which checks the release bars in the
same run as the record (about 50 minutes to the verdict, then the project
checks). Every sign-off figure equals the recorded run's to the last digit,
``record`` passed, nothing was open or left out (the report gives
``release: true`` and nothing not run):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 2743 s
   PASS  rtl          7 of 7 items passed, 2970 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camas_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check then passed on the same build (``make -k checks
power-sources clock-report sram-reads views-check``), with the recorded run's
figures: the eight chains shift clean with the 52 spare flops listed outside
them, no unknown control output after reset, hold buffers 0.15% of the cell
area, the outline, no asynchronous flop, no shift capture fault, the spare
reach (144.5 um and 275.2 um), the power feed points, the clock report in
both modes at ss, tt and ff, the SRAM read table and the hand-off views. The
whole run took 82 minutes.

The block is signed off at d21b1fd. Later commits change only documents and
run records.
