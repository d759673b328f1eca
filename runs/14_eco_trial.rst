Run 14: a metal-only ECO tried on the release 1.2 layout
========================================================

``make eco-trial`` builds the routed layout from the committed files, writes
a target netlist, turns the difference into a patch of spare cells and
wires, applies it on the routed database and routes only the nets that it
touches. The trial keeps the function, so that the equivalence and RTL
checks apply unchanged. This run is a trial and not a release: the release
build does not change.

Patch
-----

``eco/trial.py`` picks nets with at least 2.0 ns of setup slack at ss and
0.1 ns of hold slack at ff in both modes, each with spares of the needed kind
within 100 um, in different parts of the die, and writes the target netlist.
``scripts/eco/patch.py`` compares it with the base netlist and maps each new
cell on the nearest unused spare of its kind:

.. list-table::
   :header-rows: 1

   * - change
     - net (driver place, um)
     - spares (distance to the cells they join)
     - setup at ss, before and after (ns)
     - hold at ff, before and after (ns)
   * - inverter pair
     - ``_024433_`` (1636, 1023)
     - ``spare_86_inv_0``, ``_1`` (0 and 1 um)
     - 5.549, 5.349
     - 0.309, 0.366
   * - buffer
     - ``_043010_`` (978, 1695)
     - ``spare_49_buf_0`` (0 um)
     - 3.518, 3.282
     - 0.310, 0.369
   * - mux2 with its select tied low
     - ``_012615_`` (1758, 1170)
     - ``spare_135_mux2_0`` (1 um)
     - 2.222, 1.691
     - 0.514, 0.587
   * - inverter pair
     - ``net4526`` (849, 755)
     - ``spare_38_inv_0``, ``_1`` (2 and 3 um)
     - 7.006, 6.926
     - 0.900, 0.922
   * - flop on a clock leaf
     - ``clk_core_tree8_L0_6_net`` (2719, 1301)
     - ``spare_129_flop_0`` (7 um)
     - 4.307, 4.301
     - 0.167, 0.170

The spare flop leaves its tie for the ``clk_core`` leaf only. Its data, scan
data and scan enable stay tied low and its output stays open, so it adds no
timing path and loads no functional net. The slack columns are the worst
through each net, from the stage's own timing of both layouts with the
hand-off parasitics.

Layout
------

The stage read the base database, cut the used spare inputs from their tie
nets, connected the patch, destroyed the wires of the 16 touched nets and
routed them again with every other net held, then redid fill and
extraction. It checks that every one of the 565,890 instances, fill
included, keeps its master, place and orientation:

.. code-block:: text

   eco: 16 nets to route, 10 wires removed
   eco: every one of 565890 cells keeps its master, place and orientation
   eco: took 9 s after reading the layout
   rerouted: 16 nets, 16 touched by the patch, 0 moved by the router
   changed layers: li1 mcon met1 met2 met3 via via2

The nets are the four changed nets, six new nets, the clock leaf and the five
spare tie nets that lost inputs. Worst slack of the whole layout did not
change in either mode (func +0.708 ns setup at ss and +0.114 ns hold at ff on
the stage's timing). The trial ran on a clean clone of the release commit d21b1fd, where ``make
eco-trial`` built the base layout from the committed files and then the
ECO (about 12 minutes in all on 4 threads). Its patch, rerouted nets and
DEF were the same as those of an earlier clone at 92b7979, whose layout
inputs are the same.

Sign-off
--------

``signoff run signoff/camas_mud_eco.toml`` judges the ECO layout with the
locked limits and the shared settings of the block, and a ``[frozen]``
table against the base layout (``build/camas_mud/final.def``) that keeps
the base layers, the pins and the outline and names li1 to met4 with their
vias as the layers that may change. Its ``except`` list holds exactly the 16
nets that the stage reports as rerouted, each with its reason. The clock
leaf that gained the spare flop is one of them, since ``keep`` has no
clock-tree entry. Its own targets are no cell added, removed, resized or
moved, and at most 20 nets rerouted.

The first run (65 minutes, 4 jobs) passed every check but one:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 383 s
   PASS  drc          3 of 3 items passed, 2743 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for camas_mud_eco: run once with --record, and commit it
   SIGNOFF FAIL camas_mud_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Frozen found no change on the base layers, pins or outline and none on the
signal layers outside the listed nets (cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 16). Equivalence with the
synthesized netlist and the RTL passed with the spare gates in the paths,
and the sign-off figures are the release run's within 0.01% (setup
+0.948 ns and hold +0.099 ns unchanged, 144.473 mW against 144.469 mW, wire
4.3391e6 um in both), so the 16 nets moved no worst path.
The ``record`` check needs figures of its own for a new configuration, and
the run was started without ``--record``.

A second run with ``--record`` (about 53 minutes, default jobs) on the same
layout wrote those figures and passed every check:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 670 s
   PASS  drc          3 of 3 items passed, 2951 s
   PASS  rtl          7 of 7 items passed, 3103 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS camas_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the rows of ``camas_mud_eco`` in runs/signoff.csv. The rows of
the block (``camas_mud``) did not change, so the release's own ``record``
check reads the same figures as at d21b1fd.
