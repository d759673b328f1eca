Run 12: the release run of release 1.1
======================================

Release 1.1 is commit 46fc505: the design files of run 11 (90da275), the
collision runs moved to the four-state simulator (bf4c144, 6d048db, which
change no layout input), and run 11's sign-off record in runs/signoff.csv.
The release procedure of the README was followed:

1. Run 11 recorded the figures of a clean build of 90da275, and they were
   committed as 46fc505.
2. A clean clone of 46fc505 with an empty HOME ran ``make signoff``, without
   ``--record`` (about 65 minutes to the verdict, then the project checks).
3. ``signoff run signoff/camas_mud.toml --release --out build/signoff_release``
   ran on that build.

Release run
-----------

The build equals run 11's to the last digit of every sign-off figure (setup
+1.013068 ns, hold +0.100388 ns, 72,874 cells, 84,860 placed, 144.436 mW,
IR drop 11.449 mV, wire 4,320,198 um), and the ``record`` check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2937 s
   PASS  rtl          7 of 7 items passed, 3084 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camas_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check then passed on the same build (``make -k checks
power-sources clock-report sram-reads views-check``): the eight chains shift
clean, no unknown control output after reset, hold buffers 0.15% of the cell
area, the outline, no asynchronous flop, no shift capture fault, the power
feed points, the clock report in both modes at ss, tt and ff (its tables equal
run 11's: ``scan_clk`` 2.501 to 3.070 ns in shift at ss), the SRAM read table
(equal to run 11's) and the hand-off views (port slacks within 0.0005 ns of
our own SDC at every mode and corner).

Release bars
------------

``signoff run --release`` on the release run's build (48 minutes) ended with
the same figures and no open item (the report gives ``release: true`` and
nothing not run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2516 s
   PASS  rtl          7 of 7 items passed, 2840 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camas_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is signed off at 46fc505. Later commits change only documents and
run records.
