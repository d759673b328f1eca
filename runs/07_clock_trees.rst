Run 07: clock trees, SRAM schedule and trellis paths
====================================================

The flow from a clean build at 67d76dd (the tree of run 05), then rebuilt
tree by tree up to 396bd03 and a5b0d59. Every figure below is at ss on the
routed layout, extracted with the slow corner's rules (``make clock-report``
on ``final.def``), unless it says otherwise.

Cause
-----

The clock report of run 05 estimated the routed layout's wires from the
placement, so it showed 2.83 to 3.34 ns. Extracted, the same tree gave
2.54 to 3.47 ns for the ``clk_core`` registers, a spread of 0.92 ns:

.. code-block:: text

   group         sinks  planned      min     mean      max   spread    error
   clk_core       9427        -    2.544    3.041    3.467    0.924        -
   sram_clk         16     2.58    2.273    2.548    3.295    1.022    0.715
   trellis_acs     384     3.08    3.284    3.319    3.388    0.103    0.308

Three faults lay behind it:

- The trunks ran up to 2,200 um on one ``clkbuf_16`` and the router took
  them to met2. ``clk_core_trunk_1_1_net`` had 1,640 um on met2 and 450 um on
  met3, so the delay cell at its end took 1.44 ns where the placement
  estimate gave 0.77 ns. This is also the 1.41 ns slew pin of run 05.
- Each tap buffer at a region's centre drove a star of 0.36 pF to the tree's
  top level, 0.7 ns a stage, and each clock gate (``sdlclkp_4``) stood at the
  centre of its registers at the end of a trunk, 0.72 ns with a 0.49 ns input
  slew.
- Every SRAM clock pin sat 0.5 ns ahead of the registers. Eight of the nine
  used read ports had a capture register clocked after their SRAM pin, by up
  to 0.54 ns (survivor SRAM), which rests on the unmeasured read-data hold.

Fix
---

The structure and its derivation are in the plan (Clocking, Clock tree). In
short: a repeater every 1,200 um; long clock nets held to met3 and met4 in
both routers; gates beside their multiplexers; the tree's top level at the end
of its trunk; leaves of 20 registers within 200 um; pad cells ahead of the
trunk's last buffer; ``clk_rx`` and ``clk_cfg`` balanced to the ``clk_core``
mean; the ``scan_clk`` port buffer removed. The SRAM pins now come 0.2 ns
after the registers and never before their capture registers, and a
post-route trim sizes the pad cells and the SRAM branches' end buffers on the
extracted parasitics.

Two faults of our own were found on the way. A tree with no more leaves than
its top-level fanout put the leaves at the region's centre, up to 600 um from
their registers (164 ps of clock-pin slew at typical); the top level now never
is the leaf level. And the stage stamps did not follow the settings file, so a
changed tree setting rebuilt nothing; the stamps now include it.

Result
------

At 396bd03, func mode:

.. code-block:: text

   group         sinks  planned      min     mean      max   spread    error     slew
   clk_core       9427        -    2.555    2.734    3.014    0.459        -    0.172
   clk_rx          354        -    2.797    2.829    2.858    0.062        -    0.114
   clk_cfg         260        -    2.631    2.732    2.784    0.152        -    0.149
   sram_clk         16     2.95    2.883    2.985    3.155    0.272    0.205    0.243
   trellis_acs     384     2.80    2.860    2.919    2.993    0.134    0.193    0.172
   PASS typical: insertion, spread, schedule and clock-pin slew within limits
   FAIL slow: sram_clk lies 0.205 ns from its planned 2.95
   shift: scan_clk 2.669 to 3.269 ns, FAIL slow: scan_clk insertion 3.269 ns over 3.2

The SRAM plan then moved to 3.00 ns (a5b0d59), which the read ports bound by
their capture registers (3.155 ns) had already reached; the sign-off run of
that commit gives the figures that stand.

======================================  ==================  ==================
figure (ss, extracted)                  before (67d76dd)    after (396bd03)
======================================  ==================  ==================
``clk_core`` insertion                  2.544 to 3.467 ns   2.555 to 3.014 ns
``clk_core`` spread                     0.924 ns            0.459 ns
``sram_clk`` insertion                  2.273 to 3.295 ns   2.883 to 3.155 ns
``trellis_acs`` error                   0.308 ns            0.193 ns
worst capture register after its SRAM   0.542 ns            none (0.004 ns
                                                            ahead or more at
                                                            ss, tt and ff)
clock-pin slew at typical               213 ps              149 ps
``scan_clk`` in shift                   not read            2.669 to 3.269 ns
======================================  ==================  ==================

The ``scan_clk`` miss is the latest SRAM pins (3.155 ns in func) plus the
0.11 ns that the scan input of the clock multiplexers adds. Those pins are
bound by the registers that capture their read data, which sit at the slow end
of the estimator and trellis trees, so lowering them needs those trees
shortened first.

SRAM paths
----------

Worst paths at ss on the layout of 396bd03, with the SRAM clock pins at about
0.2 ns after the registers. The read path runs from the falling edge through
``dout`` to the capture register at the next rising edge. Write paths end at
the address, data, mask and enable pins. Hold here is at ss; the hold at ff is
the sign-off run's.

================  ==========  ===========  ===========
macro             read setup  write setup  write hold
================  ==========  ===========  ===========
coef_store        3.254       9.694        0.624
formatter buffer  3.845       9.052        0.635
residual_store    1.683       8.288        1.052
sample bank 0     1.043       6.905        1.804
sample bank 1     1.158       7.547        1.331
sample bank 2     1.613       8.683        0.737
sample bank 3     1.292       8.208        0.884
survivor_store    3.559       9.228        1.046
================  ==========  ===========  ===========

At zero offset the read slacks would be about 0.2 ns larger and the write
setups 0.2 ns smaller; that case was not timed on its own. With the old 0.5 ns
early clock the sample banks' reads had 1.17 to 2.04 ns.

The worst SRAM input slew per macro is 0.09 ns on five macros and 0.23 to
0.25 ns on three (a mask or data pin whose driver the legalizer moved away from
the edge), against the 0.3 ns the clock report holds and the 0.04 ns the
SRAM view is characterized to. Every SRAM setup and hold figure therefore
remains an extrapolation of a typical-only view.

Trellis paths
-------------

At zero offset the add-compare-select loop (path metric to path metric) has
0.797 ns of setup slack at ss, the worst trellis path is the soft-value sum
(0.572 ns), and the survivor SRAM's writes keep 9.2 ns. No offset was taken.

Not checked here
----------------

The SRAM paths at ff and the zero-offset case were not timed separately. The
own checks and the sign-off checks of this layout are in the sign-off run's
record.
