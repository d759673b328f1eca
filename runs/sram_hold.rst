SRAM read-data hold after the rising clock edge
================================================

The clock schedule places the SRAM clock pins ahead of their capture
registers, and with the 0.2 ns schedule error an SRAM can run up to 1.0 ns
early. Read data leaves a macro after the falling edge and is captured at the
next rising edge, so the capture register samples after the macro has seen
that edge. The macro's Liberty has only the falling-edge arc on dout, and
static timing cannot tell how long dout keeps the old word. The skew that the
schedule may use is

  skew_max = t_hold(dout) - 0.07 ns

where 0.07 ns is 0.02 ns for the hold requirement of the capture flop
(sky130_fd_sc_hd__dfxtp_1 at 0.15 ns clock slew needs about -0.05 ns at ss
and -0.01 ns at tt and ff) plus the 0.05 ns hold uncertainty. The schedule's
worst case of 1.0 ns needs 1.07 ns of dout hold at every corner.

First attempt
-------------

The first attempt cut the whole macro netlist down to about 9,000
transistors, keeping all periphery and all 32 sense amplifiers. No transient
finished. The hierarchical deck spent more than 16 minutes expanding
subcircuits, and the flat deck took 9.5 minutes to reach 0.2 ns. Its scripts
are in the history at commit 3d41f0e. The second attempt replaced them.

Second attempt: a cut to the output path
----------------------------------------

How dout is released
~~~~~~~~~~~~~~~~~~~~

The runs below show the mechanism, which differs from what the first record
expected.

* The sense amplifier's output inverter drives dout from ``dint_bar``. While
  ``s_en`` is low, the amplifier's p-channel pass gates join ``dint`` and
  ``dint_bar`` to the column multiplexer, so the amplifier is transparent and
  dout follows the selected bit line.
* After the falling edge the word line discharges one bit line and dout
  changes before ``s_en`` rises. ``s_en`` then latches the word.
* After the rising edge ``p_en_bar`` falls first and precharge starts. Then
  ``s_en`` falls and the pass gates reopen onto the bit lines that are being
  restored, so a held 1 is lost, 0.12 to 0.37 ns after ``s_en`` falls on the
  2 KB macro and 0.32 to 1.51 ns after on the 1 KB macro. A held 0 stays
  until the next word is sensed.
* A deselected port gets no precharge. Its held word stays while the column
  address stays. A new column selects bit lines that the last read left at
  the opposite level, and a held 1 can then be lost.

The hold therefore starts with the delay from the clock pin to the fall of
``s_en``, through control logic that the cut keeps whole, and adds the
recovery of the bit lines, which depends on loads that the cut lumps.

The cut
~~~~~~~

``scripts/sram_hold/make_deck.py`` reads the macro netlist from the PDK at
run time, flattens it and keeps the devices below.

* Both ports' control logic (clock buffer, control flops, delay chain and
  enable drivers), address flops, predecoders and column decoders.
* Row decoders and word-line drivers of rows 0 to 3, and the replica
  word-line drivers.
* For data bits 0 and 1 of each port, the sense amplifier, the column
  multiplexer and every column behind it (four on the 2 KB macro, two on the
  1 KB macro) with its precharge, and the replica bit-line precharge.
* Every cell at the crossing of a kept word line and a kept bit line,
  replica cells included.

A dropped transistor whose gate is on a kept net becomes part of one merged
transistor per model, size and gate net. Its source and drain follow
voltage-controlled copies of a kept twin (same cell type, same device, same
gate net), so the gate sees the channel charge it sees in the macro. Without
a twin the channel sits on the device's rail. A dropped transistor with its
source or drain on a kept net (cells of other rows, port 0's write drivers)
becomes part of one merged off transistor with source and drain on that net.
It carries the overlap capacitance and no leakage.

==========  ===================  =============  ===========================
Macro       Devices in the kit   Kept devices   Merged loads, copied nets
==========  ===================  =============  ===========================
2 KB        277,250              2,230          196, 73
1 KB        143,910              1,746          164, 65
==========  ===================  =============  ===========================

The kit's netlist has no wiring and no source or drain areas, so a bit line
carries only the overlap capacitance of its devices, about 9 fF. We ran a
second set with the cell wiring added. ``scripts/sram_hold/cell_caps.py``
extracts the kit's bit cell layout with Magic and sums the capacitance on
each line, taking every far side to ground. That gives 0.85 to 1.16 fF per
cell on the bit lines and 1.36 to 1.69 fF on the word lines, lumped at one
point on each kept line, so a bit line carries 111 to 151 fF and a word line
176 to 219 fF. The periphery wiring (``sel``, ``s_en``, ``p_en_bar`` and
``wl_en`` across the array) is in neither set.

Stimulus
~~~~~~~~

Both ports run the same schedule on one 12 ns clock with 0.1 ns edges.
Address and select change 1.0 ns after each rising edge. Port 0 uses rows 0
and 1, port 1 rows 2 and 3. Word A holds 1 on bit 0 and 0 on bit 1, and B
and C hold the opposite. Every other column of a read row holds the opposite
of the word stored there, so a column change meets bit lines that pull
against the held data. Each dout carries 1.72 fF, the Liberty's minimum load.

=====  =====================  ==========================================
Edge   Port does              Hold measured
=====  =====================  ==========================================
0      reads A                none, start from idle
1      reads B                next read in the same column (A held)
2      reads C                next read in another column (B held)
3      deselected, at C       deselected, address held (C held)
4      reads A                none
5      deselected, at C       deselected, another column (A held)
=====  =====================  ==========================================

Corners are the models' tt (1.80 V, 25 C), ss (1.60 V, 100 C) and ff
(1.95 V, -40 C). ``scripts/sram_hold/run.sh`` starts the three corners of
both macros together, one thread each, every run bounded to 40 minutes. All
twelve runs finished, in 294 to 474 s each.

``scripts/sram_hold/measure.py`` checks that every read put the planned bits
on dout and that dout held them before each measured edge. It reports the
time from the clock's 50% point to dout leaving its rail by 10% of the supply
and to its 50% point. It fails on a missing or short waveform, a missing
probe and a wrong bit. On a copy of the 1 KB ff run without its waveform and
on one whose plan had word B inverted it printed, among eleven failures:

.. code-block:: text

   FAIL bad_missing: no waveform (exit 0 after 325 s)
   FAIL bad_bit: edge 1 read of B: dout0[0] at 0.000 V 0.2 ns before the next edge, expected 1
   FAIL bad_bit: edge 2: dout0[0] at 0.000 V before the edge, expected 1 of word B

Check against the Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~

We required the deck to give the Liberty's clock-to-output at tt within 20%
before its holds could be used. It does not, on either macro.

.. code-block:: text

   FAIL sky130_sram_2kbyte_1rw1r_32x512_8.tt: port 0 bit 1 cell_rise 1.768 ns against the Liberty's 0.383 ns (+362%, tolerance 20%)
   FAIL sky130_sram_1kbyte_1rw1r_32x256_8.tt: port 0 bit 0 cell_rise 1.701 ns against the Liberty's 0.339 ns (+402%, tolerance 20%)

=================================  =============  =============
At tt, in ns                       2 KB           1 KB
=================================  =============  =============
Liberty, clock to dout             0.383          0.339
Netlist only, clock to dout        1.768-2.115    1.701-2.002
With cell wiring, clock to dout    3.837-4.052    3.678-3.855
Falling clock to ``wl_en``         0.767-0.793    0.766-0.797
Liberty, dout transition           0.002          0.002
Netlist only, dout 10-90%          0.791-1.100    0.794-1.167
=================================  =============  =============

Only rising outputs were measured, because a held 1 has already returned to 0
in the high phase of the next read. The falling clock reaches ``wl_en``
through kept logic alone in 0.77 to 0.80 ns, twice the Liberty's whole
figure, and dout rises as slowly as the bit line falls until ``s_en``
latches it. The Liberty does not seem to come from a simulation of this
netlist. Either way the deck is not trusted by the rule we set, and its holds
cannot set the schedule.

Results
~~~~~~~

Held 1, time to a 10% departure / to 50%, in ns, the shorter of the two
ports. A ">" figure is the window in which dout did not move.

==================================  ==============  ==============  ==============
Case                                tt              ss              ff
==================================  ==============  ==============  ==============
2 KB, next read, same column        1.231 / 1.258   1.769 / 1.831   0.988 / 1.007
2 KB, next read, another column     2.592 / 2.737   2.352 / 3.270   1.957 / 2.042
2 KB, deselected, address held      >12 / >12       >12 / >12       >12 / >12
2 KB, deselected, another column    3.116 / 3.339   >6 / >6         2.202 / 2.301
1 KB, next read, same column        1.602 / 1.718   2.822 / 3.129   1.143 / 1.199
1 KB, next read, another column     1.591 / 1.703   2.866 / 3.169   1.128 / 1.181
1 KB, deselected, address held      >12 / >12       >12 / >12       >12 / >12
1 KB, deselected, another column    1.435 / 1.567   2.812 / 3.179   0.935 / 0.979
==================================  ==============  ==============  ==============

A held 0 did not move before the next word in any run. In a next read in the
same column it changed only when the new 1 was sensed, 7.1 to 8.9 ns after
the edge, and in every other case it held through the window (6 or 12 ns).
In a next read ``s_en`` fell 0.83 to 0.88 ns after the edge at ff, 1.00 to
1.06 ns at tt and 1.39 to 1.49 ns at ss, and ``p_en_bar`` 0.51 to 0.61, 0.67
to 0.80 and 0.99 to 1.19 ns. Port 1 drops ``s_en`` earlier when it is
deselected (0.56 ns at ff), because its read-only control gates ``s_en``
with the chip select flop.

===========  ======  =======================  =======================
Macro        Corner  Shortest hold, netlist   With cell wiring
===========  ======  =======================  =======================
2 KB         tt      1.231                    1.970
2 KB         ss      1.769                    no read finished
2 KB         ff      0.988                    1.498
1 KB         tt      1.435                    1.512
1 KB         ss      2.812                    no read finished
1 KB         ff      0.935                    1.114
===========  ======  =======================  =======================

Most holds grow with the cell wiring, as precharge is slower. The 1 KB
macro's next read in another column did not grow (1.591 to 1.512 ns at tt,
1.128 to 1.121 ns at ff).

Were the deck trusted, the netlist-only runs would allow an SRAM clock at
most 0.87 ns (1 KB) and 0.92 ns (2 KB) ahead of its capture register, short
of the 1.0 ns that the schedule may need. The runs with cell wiring would
allow 1.04 ns (1 KB) and 1.43 ns (2 KB) at ff, with no figure at ss. Case S3
stays pending.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty check failed at tt on both macros, with and without the cell
  wiring.
* With the cell wiring no read finished within the half cycle at ss. On the
  2 KB macro the replica bit line fell 2.2 ns after ``wl_en`` and ``s_en0``
  rose at 26.32 ns, after the next rising edge at 26.00 ns, so every 1 read
  back as 0. If the wiring estimate holds, the macros cannot deliver read
  data in half a cycle at ss, which is a larger risk than the hold.
* Not modelled: periphery wiring, source and drain junctions, distributed
  line resistance, leakage of the merged cells, rows other than 0 to 3, data
  bits other than 0 and 1, clock slews other than 0.1 ns, skew between the
  two port clocks, loads above the minimum and device mismatch.
* Both ports were clocked together and ran the same schedule, so their
  interaction through the shared cells was not separated.

Figures come from ``scripts/sram_hold/run.sh`` at commit bc93b02, netlist
only in ``build/sram_hold2``, and with ``SRAM_HOLD_WIRES=1`` and
``SRAM_HOLD_BUILD=build/sram_hold2/wires`` for the cell wiring. Both sets
were measured again with ``measure.py`` at commit 9e76274, which added the
output transition.
