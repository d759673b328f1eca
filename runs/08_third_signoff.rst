Run 08: whole sign-off of the new clock trees
=============================================

A clean clone at commit d5d5278 (the trees of run 07, with the ``scan_clk``
port buffer kept), built by ``make gds views`` and checked by ``signoff run
signoff/camas_mud.toml --record``. The run did not end: its DRC step was
killed by the kernel for memory, 36 minutes in, while a second sign-off
(run 09) had been started beside it. Every other check had reported.

.. code-block:: text

   PASS  lock design size bench coverage structure crossings equiv antenna gatesim
   PASS  electrical (19 of 19) slack placement grid macros exceptions sdc power
   PASS  mutants (26 of 30 in the all draw, 20 of 20 in control) routing ir lvs clocks
   FAIL  parasitics   ss_100C_1v60: 1 of 85645 loaded nets have no or partial
                      parasitics (unrouted or open?): _047881_
   not reported: drc (killed)

Slack passed in both modes at every corner, and the electrical and clocks
checks passed with nothing pending, so the slew rows and the ``scan_clk``
port-skew row went from the pending list. A partial run on the same trees
(``--only slack,electrical,clocks``, on the layout of 396bd03) had read
0.691 ns of setup slack and 0.036 ns of hold slack.

The parasitics miss
-------------------

The net ``_047881_`` (a ``nand2_1`` driving nine gates in the trellis) is
whole by metal: the layout tool's wiring check reports no fault, and LVS
passes. The open extractor, reading the layout back from the DEF as the
sign-off does, left its resistor network in two parts, four pins with the
driver and six without. The layout tool's own extraction of the same layout
kept it whole, and an extraction by OpenROAD from the DEF reproduced the
split. Routing the net again, with the same seed and with another, gave the
same two parts.

The finishing stage now reads the final DEF back with the open extractor,
lists every net whose extracted wire leaves its pins in parts
(``flow/route/split_nets.py``, shown failing on a generated bad input by
``make split-nets-bad``), routes those nets again once, and leaves what stays
split in ``reports/split_nets.txt`` for the pending list. The layout tool's
wiring check now also fails the stage on any open. The next layout (run 09)
had no split net.

Not checked
-----------

DRC of this layout did not report. No figures line was written.
