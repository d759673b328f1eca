SRAM read-data hold after the rising clock edge
================================================

The clock schedule places the SRAM clock pins about 0.5 ns ahead of the
registers, and the insertion window with its 0.2 ns schedule error lets an
SRAM sit at 2.0 ns while its capture register sits at 3.0 ns. A read word
leaves the macro after the falling edge and is captured at the next rising
edge, so the capture register samples up to 1.0 ns after the macro's own
rising edge. The macro's Liberty has only the falling-edge arc on dout, so
static timing sees about half a cycle of hold margin on these paths. The
behavioural model holds dout for 1 ns after the rising edge, a value with no
circuit behind it. We set out to measure the real hold from the kit's
transistor netlist.

How the output is released
--------------------------

The read path in the kit's netlist explains why the hold is short. The sense
amplifier is a latch whose two p-channel pass gates connect its internal
nodes to the bit lines while s_en is low. The read control raises s_en in the
low half of the cycle and lowers it again when the gated clock falls at the
next rising edge. At the same edge p_en_bar falls and the bit lines are
precharged. The output inverter is driven from the latch node that the
discharged bit line pulls low, so a stored 1 is pulled to 0 as soon as the
pass gates reopen onto the precharging bit line. A stored 0 stays until the
next word is sensed, unless the newly selected column pulls the latch the
other way first. We expect the 1 to be lost a few gate delays after the
rising edge, which is far less than the 1.0 ns that the schedule allows.
This is read off the netlist and was not measured.

Method
------

``scripts/sram_hold/make_deck.py`` writes one deck per macro and corner into
``build/sram_hold/``. It reads the macro netlist from the PDK at run time and
cuts it down as follows.

* Kept whole: every periphery subcircuit of both ports (clock buffers,
  control logic with its delay chain, address and data flops, row and column
  decoders, word line drivers, precharge, column multiplexers, all 32 sense
  amplifiers and the write drivers).
* Kept whole: the cells of the four read rows in the columns of data bits 0
  and 1 (32 cells), and in each replica column the cells on the replica word
  lines and on the read rows.
* Replaced: every other cell on a kept bit line is reduced to its bit-line
  transistors, merged by multiplier, with word line and storage nodes tied to
  ground. Cells of the read rows in other columns keep only their word-line
  transistors. These keep the bit-line and word-line loads.
* Left out: all other cells (16,728 of 16,772 on the 2 KB macro). The bit
  lines of bits 2 to 31 have no cells, so their sense amplifiers resolve at
  random. Their outputs are not watched.

The cut macro is flattened to one level. The deck stores word A (bit 0 = 1,
bit 1 = 0) and word B (the opposite) for port 0, and C and D alike for port 1.
The other columns of each read row hold the opposite value, so that the bit
lines the sense amplifier meets after the edge pull against the held data.
Both ports read at the same 12 ns clock edges with 0.1 ns slews and the
address changing 1.0 ns after the edge. Edge 2 starts a read of the other
word, edge 3 deselects the ports. Each dout carries 1.7 fF, the Liberty's
minimum load, which gives the shortest hold. ``measure.py`` checks that each
output held the planned bit before the edge and reports the time from the
clock's 50% point to the output leaving its rail by 10% of the supply and to
its 50% point. It fails when a waveform is missing or a bit is wrong.

Corners are the models' tt (1.80 V, 25 C), ss (1.60 V, 100 C) and ff
(1.95 V, -40 C). ``scripts/sram_hold/run.sh`` runs the three corners of a
macro side by side on one thread each.

Results
-------

No transient finished. The figures are missing at every corner.

==================================  ====  ====  ====
Case (2 KB and 1 KB macros)         tt    ss    ff
==================================  ====  ====  ====
dout 1 after the edge, next read    none  none  none
dout 0 after the edge, next read    none  none  none
dout after the edge, deselected     none  none  none
==================================  ====  ====  ====

What we saw, with about 9,000 transistors left in the deck:

* The hierarchical deck of the 2 KB macro at tt, ss and ff ran more than
  16 minutes each without reaching the transient. The process sat in string
  comparisons while expanding subcircuits.
* A test chain of 6,000 flat transistors with the same models took 27 s for
  0.1 ns of transient after 7 s of operating point, so a 41 ns run of the cut
  macro would take hours on one thread.
* The flat deck took 9.5 minutes to reach 0.2 ns, most of it in a failed
  operating point. We then skipped the operating point (``uic``), and that
  run had not finished after 4 minutes when we stopped it.

We did not run the 1 KB macro, nor a second output load.

Bound on the clock skew
-----------------------

The capture register may be clocked later than the SRAM by at most

  skew_max = t_hold(dout after rising edge) - t_hold(capture flop) - margin

The flip-flop's hold requirement on D, taken from the kit's Liberty for
sky130_fd_sc_hd__dfxtp_1 at a clock slew of 0.15 ns and fast data, is about
-0.05 ns at ss, -0.01 ns at ff and -0.01 ns at tt. We take 0.02 ns as an
upper bound, and the 0.05 ns hold uncertainty as the margin, so

  skew_max = t_hold(dout) - 0.07 ns

The schedule's worst case of 1.0 ns needs a dout hold of at least 1.07 ns
at every corner. The circuit argument above makes that unlikely, so the SRAM schedule
must not be relied on until the figure is measured.
