Run 17: the ECO form, and register revision 0x03 in metal on release 1.3
========================================================================

Release 1.4 takes interface revision 0x03 (IRQ_ENABLE bit 31 as a mask, ID
0x4D55_4403) into the layout of release 1.3 with spare cells and new wires
only, and puts every revision into the requirements' ECO form: rtl/ and tb/
hold the frozen design, release 1.2, and each revision is a patch and a
script in eco/. This record covers the checks of the new form, the 0x03
step, the first whole run on an export (run 17), the recorded run (run 18)
and the release run (run 19).

The form
--------

rtl/cfg_regs.sv, tb/camas_mud_tb.sv and tests/unit/front/registers_tb.sv
went back to release 1.2, and their revision 0x02 changes became
eco/rev02/rtl.patch. The flow scripts had not changed since release 1.2, so
the frozen layout is built by this checkout's own Makefile with no step
reading git history. A first build in the development checkout gave:

::

   final.v sha256 98f0689e...c25db01e   (release 1.2's base in run 16: the same)
   base digest: all 546 lines equal eco/base_1.2.digest

The 0x02 step on that layout then gave release 1.3 again. The patch, the
target netlist, the final netlist and the DEF are byte-equal to those of run
15 and of run 16, the release 1.3 run:

.. list-table::
   :header-rows: 1

   * - file
     - runs 15 and 16
     - 0x02 step of the chain
   * - final.v (sha256)
     - 12c3c7d2...5a96d2
     - 12c3c7d2...5a96d2
   * - final.def (sha256, no date line in either)
     - 73d1089c...ee017f
     - 73d1089c...ee017f
   * - GDS, li1 to met5 and their vias, per layer and per cell
     - equal to each other (the raw files differ only in 556 date records)
     - equal (metal digest, 1,214 lines)

eco/rev02/release_1.3.digest holds that layout with every net's wires and
vias on li1 to met5, written by ``scripts/eco/base_digest.py --metal`` from
run 16's layout; run 15's layout gives a byte-equal digest. Its comparison
refuses a met2 wire moved by a track and a removed via, naming the net
(``FAIL net _000001_ differs``), and a DEF cut inside its nets. Its base part
equals eco/base_1.2.digest line for line.

The 0x03 step
-------------

eco/rev03/target.py writes the target on release 1.3's netlist; every base
net that it reads is checked by its driver and a digest of its fan-in cone.
The patch writer can now take a term out: a used spare whose target inputs
are all tied low and whose output is open goes back to its group's tie net
and counts as free, and a net that the target no longer has is deleted with
its wire. The rerun of the 0x02 step with these changes gave the same files
as above.

::

   patch: 2 spares, 2 new nets, 14 pin moves, 13 nets touched
   patch: 2 spares freed, 2 nets deleted
   eco: 11 nets to route, 9 wires removed
   eco: 2 nets deleted with their wires
   eco: 86871 nets held with 1589670 shapes
   eco: every one of 565890 cells keeps its master, place and orientation
   rerouted: 13 nets, 13 touched by the patch, 0 moved by the router
   changed layers: li1 mcon met1 met2 met3 met4 via via2 via3

``spare_50_inv_1`` inverts the master enable into bit 31's read NAND and
``spare_59_inv_1`` inverts ``w_data[31]`` into the master enable's mux.
``spare_59_nand2_0`` and ``spare_59_or2_0``, which cleared ID bit 0 in
release 1.3, are freed, and their output nets are deleted. The mask list
gives li1, mcon, met1 to met4 and the vias between them, against release 1.3
and against release 1.2. No mapping changes fewer layers, since the deleted
wires run on met3 and the ID read start loses a met4 branch, so we took the
one with the fewest nets. Worst slack on the touched nets, from the step's
own timing with its parasitics (ns):

.. list-table::
   :header-rows: 1

   * - net
     - setup at ss, func, before and after
     - hold at ff, before and after
   * - ``u_cfg_regs.w_data[31]``
     - 20.425, 20.151
     - 0.285, 0.298
   * - ``_000887_`` (bit 0's held value)
     - 17.667, 18.044
     - 0.532, 0.455
   * - ``eco_rev02_read_id_go``
     - 15.484, 15.837
     - 0.902, 0.899
   * - ``u_cfg_regs.irq_master``
     - 18.483, 18.134
     - 0.543, 0.546

The design's worst slack is unchanged in every mode and corner (func +0.708
and +0.115 ns, shift +5.757 and +0.111 ns in this timing). Freeing the two
spares brings the reach to a free ``nand2`` near ``u_cfg_regs`` from 229.9
to 159.7 um and to a free ``or2`` from 246.9 to 200.7 um; the free ``inv``
stays at 142.0 um.

The benches
-----------

The 0x03 bench passes every run on the 0x03 copy. On the 0x02 RTL it fails
in all nine top-level runs at the ID, and the register unit bench lists the
0x01 driver's case (``0x01 driver: seventeen enables in one full word:
interrupt 0 want 1``) and the all-ones case (``all ones mask the block:
interrupt 1 want 0``). With bit 31 written uninverted seven of nine
top-level runs fail, five of them on ``BENCH FAIL 0x01 driver: seventeen
enables in one full word``. ``make eco-bench-bad`` repeats both in CI.

Run 17
------

The first whole ``make signoff`` on an export of 52a5833 (``git archive``,
no .git, empty home folder) built the frozen layout and both steps, and
signoff/camas_mud_eco.toml then failed every check with ``there is no file
build/source/rev03/design.json``. The make of the newest revision, called
from the frozen design's make, had taken the exported RTL list of the frozen
design from the environment: the copy was never written, and the newest
revision's synthesis read rtl/. The RTL list is now set outright in each
layout (9ce9e66), and ``make signoff`` writes the copy by name.

A sign-off run of signoff/camas_mud_eco.toml on the development build then
passed every check up to LVS (``frozen`` 15 of 15, ``equiv`` 6 of 6,
``mutants`` with the same three survivors on the copy's RTL). Its DRC and
the first attempt at the recorded run stopped when the disk filled, with
three whole runs side by side. We removed old builds. The second attempt lost
its camas_mud_eco sign-off to the kernel's out-of-memory killer (6.3 GB
resident) while a third sign-off ran on the development build. The third ran
alone and lost the same sign-off to the same killer (17.9 GB resident), with
the camas_mud sign-off beside it at 15.8 GB and 256 MB of the machine's 47 GB
left. ``make signoff`` now runs the two configurations one after the other,
the frozen design's alongside the revision chain (4f2cff7). The fourth
attempt is run 18 below.

Run 18: the recorded run
------------------------

An export of 4f2cff7 (``git archive``, no .git, empty home folder) ran
``make signoff SIGNOFF_ARGS=--record`` in 96 minutes. The frozen layout, both
steps and the newest revision's synthesis repeated the development build
file for file:

::

   base digest: all 546 lines equal eco/base_1.2.digest
   metal digest: all 1214 lines equal eco/rev02/release_1.3.digest
   build/camas_mud/final.v        98f0689e...c25db01e   (release 1.2)
   build/camas_mud_rev02/final.v  12c3c7d2...5a96d2     (release 1.3, as runs 15 and 16)
   build/camas_mud_rev02/final.def 73d1089c...ee017f    (release 1.3, as runs 15 and 16)
   build/camas_mud_rev03/final.v  c46ee435...470ac0     (release 1.4, as the development build)
   build/camas_mud_rev03/final.def 01256636...848ee87   (release 1.4, as the development build)

::

   SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS camas_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - camas_mud (release 1.2)
     - camas_mud_eco (release 1.4)
   * - setup at ss, func and shift (ns)
     - +0.948, +5.938
     - +0.948, +5.938
   * - hold at ff, func and shift (ns)
     - +0.099, +0.109
     - +0.100, +0.109
   * - synthesized cells
     - 72,874 (frozen RTL)
     - 74,169, 73,435 without buffers and ties (revision 0x03 copy)
   * - registers
     - 10,523
     - 10,524 (the master enable)
   * - nets rerouted, cells added, removed, resized, moved
     - not judged (no frozen table)
     - 13, 0, 0, 0, 0
   * - static IR drop, worse rail
     - 0.64% (11.45 mV)
     - 0.64% (11.45 mV)
   * - power at tt (mW)
     - 144.47
     - 144.45
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (survivors 9, 25, 27)

The synthesis of the revision 0x03 copy gave 771 more cells than that of
the revision 0x02 RTL in run 15 (74,169 against 73,398), from a change of a
few gates in the register block. It serves only as the reference of the
equivalence checks, since the layout keeps release 1.2's cells. The sign-off's
size check counts 73,435 cells without buffers and ties against its own bar,
and passed. The README's 74,000-cell ceiling is exceeded by this count of
the copy's synthesis, and we list it as seen rather than as met.

Every project check passed on both layouts. On release 1.4 the register
read-back keeps 2.593 ns at ss (3.531 to 4.351 ns on the other eight read
ports), the worst read-capture lead is +0.029 ns at ff, the spare reach is
144.5 um and 275.2 um over every spare, and the free reach near
``u_cfg_regs`` is 159.7 to 252.5 um for six gate kinds and 406.2 um for a
flop. The 0x03 step's reports repeated those of the development build, and
its digest and bad inputs, the 0x02 step's digest and its bad copies, the
abstract comparison with release 1.2's and both mask lists passed.

Run 19: the release run
-----------------------

An export of 30ea48b, the release commit, ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty home folder in 95 minutes. The
release commit adds to 4f2cff7 the figures of run 18 and documents. Both
configurations repeated run 18: every input of both reports has the hash it
had in run 18 except the two GDS files, and every recorded figure repeated.

::

   SIGNOFF PASS camas_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS camas_mud_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed for both (17 of 17 items each), and both reports
give ``release: true`` with nothing open or not run. Every project check
passed again on both layouts.
