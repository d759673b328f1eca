Camas-MUD interface
===================

Camas-MUD takes the derotated-to-be samples of eight GSM carriers from the channelizer, detects both users of every paired (VAMOS) burst, and sends their soft values to the channel decoder. Software loads the pseudo-inverse tables and the per-carrier settings over AXI4-Lite. This page gives what is seen at the ports and registers, fully enough to verify the block from it. It describes register revision 0x03, which ships in release 1.4 and in release 2.0 (see Revisions). The arithmetic that produces the soft values is in the specification (Camas-MUD plan, sections on numeric formats and phases), and the reference model follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - 83.33 MHz (12.0 ns), chip PLL
   * - ``clk_cfg``
     - in
     -
     - ``clk_core`` divided by two at the chip clock generator (24.0 ns), rising edges aligned with ``clk_core``
   * - ``clk_rx``
     - in
     -
     - 52 MHz (19.23 ns) channelizer clock, asynchronous to the others; only its rising edge is used, at a duty cycle of 40% to 60%
   * - ``scan_clk``
     - in
     -
     - 25 MHz (40.0 ns), scan shift only
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_rx_n``
     - in
     - none
     - active-low resets of the three domains, asynchronous at the port
   * - ``rx_data[31:0]``
     - in
     - ``clk_rx``
     - one complex sample, I in [31:16], Q in [15:0], two's complement
   * - ``rx_carrier[2:0]``
     - in
     - ``clk_rx``
     - carrier of the sample
   * - ``rx_burst_start``
     - in
     - ``clk_rx``
     - the sample is symbol 0 of a new burst window of that carrier
   * - ``rx_valid``
     - in
     - ``clk_rx``
     - a sample is present; the other ``rx_*`` inputs are read only with it
   * - ``sb_data[39:0]``
     - out
     - ``clk_core``
     - soft-bit word: tag in [39:32], word in [31:0]
   * - ``sb_valid``
     - out
     - ``clk_core``
     - a word is offered; it stays with its data until accepted
   * - ``sb_ready``
     - in
     - ``clk_core``
     - the decoder accepts the word; a transfer happens on ``sb_valid & sb_ready``
   * - ``cfg_*``
     - both
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no ``prot`` signals
   * - ``cfg_irq``
     - out
     - ``clk_cfg``
     - level interrupt, high while ``IRQ_ENABLE`` bit 31 is clear and a status bit is set with its enable (see Interrupt)
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every register and holds resets and SRAM selects inactive
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - eight scan chains: chains 0 to 5 hold ``clk_core`` registers, chain 6 ``clk_cfg`` and chain 7 ``clk_rx``; in functional mode ``scan_out`` follows the last register of each chain and carries no meaning

``test_mode`` and ``scan_en`` are held low in functional operation. There is no sample back-pressure: the channelizer sends at most one sample per ``clk_rx`` cycle, and at the GSM rate one sample every 24 ``clk_rx`` cycles on average (one symbol period of 48/13 us carries one sample of each of the eight carriers).

Resets
------

Each reset may assert and release at any time, alone or with the others. The block synchronizes both edges inside its own domain, so a reset acts two to three clock edges after the port changes. Every reset must be held low for at least **200 ns** (16 ``clk_core``, 8 ``clk_cfg`` or 10 ``clk_rx`` cycles). Within four cycles of its own clock after a reset is released, the domain's ports take transfers again. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what it does alone
   * - ``rst_core_n``
     - The core returns to idle. The running burst and the carrier queue are abandoned without records. The record buffer is emptied; a record that was being sent stops where it is, so the decoder sees a record without its last word and discards it. ``sb_valid`` is low from two edges after the assertion until the release. Window sequence numbers, drop and record counters and the core-side status bits return to zero. The sample FIFO is cleared, samples arriving during the reset are lost, and after the release each carrier starts again at its next ``rx_burst_start``. SRAM contents, including the coefficient tables, are kept. Register accesses to core-side resources (see the register table) complete with SLVERR while the core is in reset; the ``clk_cfg`` registers keep their values.
   * - ``rst_cfg_n``
     - All registers of the ``clk_cfg`` domain return to their reset values, so every carrier, every table and every interrupt enable is disabled, the interrupt mask is clear (``IRQ_ENABLE`` reads 0) and the interrupt is low. ``IRQ_STATUS`` belongs to the core and keeps its bits. An AXI transaction in progress is abandoned without a response; the ready outputs are low until the release. A coefficient write is either completed or not started, never partial. The running burst uses the settings it copied at its start and finishes normally; later windows of disabled carriers are ignored. The coefficient tables keep their contents.
   * - ``rst_rx_n``
     - The sample FIFO is cleared and samples are ignored until the release. The core marks every open window (one whose 160 samples are not all written) as having lost samples and drops it with reason 3. Each carrier starts again at its next ``rx_burst_start``. Windows already complete are not affected.

While ``rst_core_n`` is low the receive side discards samples too, since the core cannot store them, and while ``rst_rx_n`` is low the core sees no samples. Resets asserted together act as the union of the rows above.

Samples and windows
-------------------

A sample with ``rx_burst_start`` high opens a window of 160 samples for its carrier. The window completes when its 160th sample has been stored; it is then queued for detection. Because slots are 156 or 157 symbols long, the next burst start of a carrier arrives before its previous window completes; both windows stay open and each completes on its own count. A third burst start while two windows of the carrier are open drops the oldest with reason 3, even when it arrives on the sample that would have been that window's 160th (the window is not completed first). Samples of a carrier that has no open window are discarded. Samples of a disabled carrier (``CTRL.carrier_enable``) are discarded, and disabling a carrier drops its open windows with reason 3. A window that has already completed is still detected.

Each carrier has a circular region of 256 samples, so a window stays intact for 96 symbol periods after it completes (29,538 ``clk_core`` cycles at the GSM rate). The sequencer starts a queued window only while fewer than 84 samples of its carrier have been stored in its region since the window completed, which leaves 12 symbol periods (more than the 3,600-cycle burst limit) before the first sample of the window is overwritten. Discarded samples (no open window, carrier disabled) are not stored and do not count.

Window sequence numbers count, per carrier and modulo 256, every window that completes or is dropped, in that order, from 0 after a core reset. The n-th window of a carrier after a core reset carries sequence number n-1 in its record or drop header.

Soft-bit records
----------------

Records leave on ``sb_*`` whole and in the order in which their bursts finish. Between two words of a record ``sb_valid`` may go low. The tag in ``sb_data[39:32]`` is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [39]
     - 1 on a header word
   * - [38]
     - 1 on the last word of a record
   * - [37:32]
     - word index: 0 for the header, 1 to 58 for data words

A burst record is a header and 58 data words (59 words). A drop header is a record of one word, with tag bits [39] and [38] both set and index 0.

.. list-table:: Burst record header
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - 01
   * - [29:27]
     - carrier
   * - [26]
     - stronger user (1 when user 1 had more channel energy at the first estimate)
   * - [25:24]
     - re-estimation passes done (0 to 2)
   * - [23]
     - a re-estimation pass kept the previous taps because a pivot was too small
   * - [22]
     - 0
   * - [21:16]
     - noise exponent f of the burst
   * - [15:8]
     - window sequence number
   * - [7:0]
     - 0

Data word w (1 to 58) holds soft values v[4(w-1)] to v[4(w-1)+3], value v[4(w-1)+b] in bits [8b+7:8b]. Values are 8-bit two's complement from -127 to 127; a positive value favours symbol +1. v[0] to v[115] belong to user 0 and v[116] to v[231] to user 1; for each user they are the data symbols 3 to 60 followed by 87 to 144 (the 57 data bits and the stealing flag of each half burst, in the order sent). The values are those of symbols after derotation; differential decoding to GSM bits is the decoder's.

.. list-table:: Drop header
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - 10
   * - [29:27]
     - carrier
   * - [26:24]
     - reason of the latest merged drop
   * - [23:16]
     - number of dropped windows merged into this header, 1 to 255 (saturating)
   * - [15:8]
     - window sequence number of the latest merged drop
   * - [7:0]
     - 0

.. list-table:: Drop reasons
   :header-rows: 1

   * - code
     - reason
   * - 1
     - no room: the record buffer lacked 59 free words beyond the 8 reserved ones when the window reached the head of the queue, or the queue was full (it holds eight windows besides the running burst)
   * - 2
     - too late: 84 or more samples of the carrier had been stored since the window completed
   * - 3
     - samples lost: a receive reset, a FIFO overflow or a carrier disable while the window was open, or a third burst start
   * - 4
     - table disabled: the carrier's table had its ``TABLE_EN`` bit clear when the burst would have started

When several reasons apply, the first of 3, 4, 2 and 1 in that order is reported. A burst that would start while the ``clk_cfg`` domain is in reset is dropped with reason 4, since its table enables are cleared. Every drop increments the carrier's ``DROP_COUNT`` (saturating at 255), records the reason, sets ``IRQ_STATUS`` bit c and is reported east. A window dropped while open is counted and flagged at once, and only complete windows enter the queue. The block keeps one pending drop per carrier outside the record buffer. A drop header is written into the buffer only when a word is free and no record is being built, so records and headers leave in the order they enter the buffer; until then, further drops of that carrier merge into the pending one (count plus one, latest reason and sequence number). The counts of all drop headers of a carrier therefore add up to its ``DROP_COUNT`` once the pending drops have been sent, provided neither saturated.

A burst is admitted when it reaches the head of the queue only if the buffer has 59 free words beyond 8 reserved words, its window is not too late, and its table is enabled. An admitted burst never stalls part way; back-pressure on ``sb_ready`` only delays the sending of finished records, and further windows are dropped with reason 1 while the buffer is full. Up to six words that have left the buffer wait in the east port's output stage, so up to 262 words can wait at the port. Admission counts buffer words only.

Registers
---------

AXI4-Lite on ``clk_cfg``. Write address and write data may arrive in either order or together; the block accepts one write and one read at a time, and a response waits for its ready. Address bits [1:0] are ignored. ``cfg_wstrb`` selects the bytes written: a register byte with strobe 0 keeps its value, and a coefficient word is written byte by byte. Responses are OKAY (00), SLVERR (10) for a refused access, and DECERR (11) for an address that is not in the table below (reads then return 0). A read that is refused returns 0.

Bits marked reserved read 0 and must be written 0. A later revision that gives a reserved bit a meaning chooses it so that a 0 written there keeps the older behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - address
     - name
     - access
     - fields and reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x4D55_4403. [7:0] is the revision of the register interface (see Revisions)
   * - 0x004
     - ``CTRL``
     - RW
     - [7:0] carrier enable, [9:8] re-estimation passes (0 to 2, 3 acts as 2), [12:10] soft gain g, [31:13] reserved, written 0. Reset 0x0000_0200
   * - 0x008
     - ``TABLE_EN``
     - RW
     - [3:0] coefficient table enable, [31:4] reserved, written 0. Reset 0
   * - 0x00C
     - ``STATUS``
     - RO, core
     - [3:0] table used by the running burst (one-hot, 0 while no burst runs), [4] a burst is running, [5] core in reset, [6] receive side in reset, [31:7] reserved, written 0. Bits 5 and 6 are readable at any time (bit 6 reads 1 during a receive reset alone), and during a core reset [4:0] read 0
   * - 0x010
     - ``IRQ_STATUS``
     - W1C, core
     - [7:0] a drop on carrier c, [15:8] a burst record sent for carrier c (set with ``RECORD_COUNT``), [16] a re-estimation pass kept its previous taps, [31:17] reserved, written 0. Reset 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [16:0] enable of each ``IRQ_STATUS`` bit, [31] mask of ``cfg_irq`` (1 masks), written with ``cfg_wstrb[3]``, [30:17] reserved, written 0. Reset 0
   * - 0x040 + 4c
     - ``CARRIER_CFG`` c
     - RW
     - [1:0] table, [3:2] arrival offset of user 0 in symbols, [5:4] arrival offset of user 1, [31:6] reserved, written 0. Reset 0
   * - 0x080 + 4c
     - ``DROP_COUNT`` c
     - RO, write clears, core
     - [7:0] drops since the last clear (saturating at 255), [10:8] reason of the last drop, [31:11] reserved, written 0. A write clears both fields
   * - 0x0C0 + 4c
     - ``RECORD_COUNT`` c
     - RO, core
     - [15:0] burst records sent (wraps), [31:16] reserved, written 0. A burst record counts as sent when its last word is accepted east, and ``RECORD_COUNT`` and ``IRQ_STATUS`` bit 8+c change at the ``clk_core`` edge after the one that accepts it. Drop headers count in neither
   * - 0x800 to 0xFFC
     - ``COEF``
     - RW, core
     - coefficient word (address - 0x800)/4 = table x 128 + word

Writes to read-only registers (``ID``, ``STATUS``, ``RECORD_COUNT``) are ignored and complete with OKAY. A ``DROP_COUNT`` write clears the register when at least one strobe bit is set. ``CTRL`` reads back the pass count as written; a written 3 acts as 2. Registers marked core live in or depend on the core domain: an access to them while the core is in reset completes with SLVERR and changes nothing (a ``STATUS`` read excepted, which completes with OKAY and reads bits 4 to 0 as zero and bit 5 as one). The sequencer copies ``CTRL``, ``TABLE_EN`` and the carrier's ``CARRIER_CFG`` when a burst starts; changes take effect from the next burst.

A write to ``COEF`` completes with SLVERR and changes nothing when the table's ``TABLE_EN`` bit is set or the running burst uses the table. Reads of ``COEF`` are always allowed outside a core reset. So the detector never reads a table word that software is writing.

Interrupt
^^^^^^^^^

``cfg_irq`` is driven by one ``clk_cfg`` register. After every ``clk_cfg`` edge it holds the value that ``~IRQ_ENABLE[31] & |(IRQ_STATUS[16:0] & IRQ_ENABLE[16:0])`` had just before that edge. Bit 31, the other enables and the status bits therefore reach the port through the same register:

- After a write to ``IRQ_ENABLE`` (bit 31 or any enable) or a clear of ``IRQ_STATUS``, ``cfg_irq`` takes the new value at the ``clk_cfg`` edge after the one that raises the write's ``cfg_bvalid``.
- A status event sets its bit at a ``clk_core`` edge, and ``cfg_irq`` follows at the next ``clk_cfg`` edge (12 or 24 ns later).

Bit 31 masks the whole block. The chip's interrupt controller shares one line between several blocks, so software must be able to silence this block in one write. Setting bit 31 with ``cfg_wstrb`` = 1000 does that and keeps the seventeen per-event enables. Masking by writing the enables to zero would need a read-modify-write to restore them later, and that races the event handler, because an enable that the handler changes between the read and the write back is lost. Events that arrive while the block is masked set their status bits as usual and raise ``cfg_irq`` when bit 31 is cleared, with the latency above.

Bit 31 reads 0 after every ``clk_cfg`` reset, so the block starts unmasked. Revision 0x01 had bits 31 to 17 reserved, and software written for it that writes them as 0 works unchanged, whatever its strobes. A driver that writes the seventeen enables as one word (0x0001_FFFF with strobes 1111) leaves the block unmasked, as under 0x01.

Software that writes ones into the reserved bits does not keep that behaviour. A write of 0xFFFF_FFFF, meant to enable every event, sets the seventeen enables and the mask at the same edge, so ``cfg_irq`` stays low and ``IRQ_ENABLE`` reads back 0x8001_FFFF. A register test that walks a one through bits 31 to 17 masks the block in the same way. Such software must write bit 31 as 0 again before it relies on the interrupt.

Revision 0x02 gave bit 31 the opposite meaning, a master enable that reset to 1. A driver for 0x01 that writes the enables as one word writes bit 31 as 0, which under 0x02 masks the block, and such a driver never sets the bit again. Revision 0x03 inverts the bit so that a 0 in it gives the behaviour of 0x01, as the rule for reserved bits requires. Software written for 0x02 that writes bit 31 as 1 to unmask must read ``ID`` first. Where ``ID`` reads 0x4D55_4403 bit 31 is a mask and is written 0 to unmask, and where it reads 0x4D55_4402 bit 31 is an enable and is written 1 to unmask. Revision 0x01 (0x4D55_4401) reads bit 31 as 0 and ignores writes to it.

Revisions
^^^^^^^^^

The revision in ``ID[7:0]`` changes whenever a register changes. Revisions 0x02 and 0x03 were changes in metal on the layout of the revision before them. Release 2.0 is a new layout of revision 0x03 with its base layers and metal made afresh, to lower the power. Its registers are those of revision 0x03. It counts a window dropped while open at once and keeps it out of the carrier queue, where release 1.4 counted it only at the head of the queue. rtl/ holds revision 0x03. A later revision in metal on release 2.0 is a patch in eco/ that applies to a copy of rtl/ and tb/.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - revision
     - ``ID``
     - release
     - change
   * - 0x01
     - 0x4D55_4401
     - 1.2
     - first revision, in release 1.2 and earlier
   * - 0x02
     - 0x4D55_4402
     - 1.3
     - ``IRQ_ENABLE`` bit 31, a master enable of ``cfg_irq`` (reset 1, written 0 masks the block)
   * - 0x03
     - 0x4D55_4403
     - 1.4
     - ``IRQ_ENABLE`` bit 31 becomes a mask of ``cfg_irq`` (reset 0, written 1 masks the block). Everything else is as in 0x01
   * - 0x03
     - 0x4D55_4403
     - 2.0
     - none to the registers. A window dropped while open is counted, flagged and merged at once and takes no queue entry. A new layout of revision 0x03 with clock gates at the SRAM ports and at register banks

Coefficient tables
^^^^^^^^^^^^^^^^^^

Each of the four tables has 128 words. Words 0 to 109 hold the pseudo-inverse P for the carrier's pair of training sequences and arrival offsets: ten rows (row r = user x 5 + tap) by 22 columns (column j is sample n0 + j of the window, with n0 = 65 + max(d0, d1)), signed 16-bit values with 15 fraction bits. Word r x 11 + j/2 holds column 2(j/2) in [15:0] and column 2(j/2) + 1 in [31:16]. Columns whose sample is not inside both users' training sequences, the last ``|d0 - d1|`` ones, must be zero. Word 120 holds user 0's 26 training symbols and word 121 user 1's, bit i for symbol 61 + i, 1 for -1. Other words are not read.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a write and a read of the same register accepted in the same ``clk_cfg`` cycle
     - the read returns the value from before the write
   * - a write and a read of the same ``COEF`` word
     - a read whose address is taken no later than the ``clk_cfg`` edge at which the write's address and data are both taken goes first and returns the old word. A read taken after that edge returns the new word
   * - a ``DROP_COUNT`` clear and a drop of that carrier
     - the clear acts at the ``clk_core`` edge 12 ns after the ``clk_cfg`` edge that raises the write's ``cfg_bvalid``. A drop at that edge is counted after the clear (the count reads 1), and a drop at an earlier edge is cleared
   * - an ``IRQ_STATUS`` clear and a new event of that bit
     - the clear acts at the ``clk_core`` edge 12 ns after the ``clk_cfg`` edge that raises the write's ``cfg_bvalid``. An event at that edge keeps the bit set, and an event at an earlier edge is cleared
   * - a write of ``IRQ_ENABLE`` bit 31 and an ``IRQ_STATUS`` event set at the ``clk_core`` edge that raises the write's ``cfg_bvalid`` or at the one 12 ns before it
     - the status bit is set either way, and from the next ``clk_cfg`` edge ``cfg_irq`` follows the new bit 31. An event at the earlier edge meets the old bit 31 at the write's edge, so a mask written then leaves ``cfg_irq`` high for that one ``clk_cfg`` cycle
   * - a write of ``IRQ_ENABLE`` bit 31 and a clear of ``IRQ_STATUS`` issued together
     - the port takes one write at a time, so they take effect in the order in which the port accepts them, each reaching ``cfg_irq`` at the next ``clk_cfg`` edge, and the outcome is that of the two writes in that order
   * - a write of bit 31 and of enables in one word (0xFFFF_FFFF or 0x8001_FFFF, for example)
     - both take effect at the same edge, so a set bit 31 keeps ``cfg_irq`` low and a clear one lets it follow the new enables from the next ``clk_cfg`` edge
   * - a write of ``IRQ_ENABLE`` and a ``clk_cfg`` reset
     - ``IRQ_ENABLE`` reads 0 after the release whether or not the write took effect, so the mask is clear. ``cfg_irq`` is low from the edge at which the reset acts and stays low until an enable is set. Software that keeps the block masked must set bit 31 again before, or in the same write as, the first enable
   * - a ``COEF`` write and the start of a burst on the same table
     - cannot collide: a burst starts only on an enabled table, and writes to an enabled table are refused
   * - a write to ``CARRIER_CFG``, ``CTRL`` or ``TABLE_EN`` during a burst
     - the burst keeps its copy; the next burst uses the new value
   * - two windows complete in the same cycle
     - cannot happen: one sample is stored per cycle; windows queue in completion order
   * - sample writes and detector reads of one sample word
     - cannot collide: a window is started only while its samples are at least 12 symbol periods from being overwritten
   * - a burst start and a receive reset
     - the window opened by the start is dropped with reason 3 if the reset reaches the core before its 160th sample

Throughput
----------

A paired burst takes at most 3,600 ``clk_core`` cycles from its start to its last word accepted east with ``sb_ready`` high, so the eight carriers of a slot clear within 96 symbol periods (29,538 cycles) of the slot's last sample. At the ports, a burst is taken to start at the later of its window's last sample on ``rx_*`` and the acceptance of the previous record's header word. The block starts a burst when the previous one closes its record, and the header is offered a few cycles after the close, so a figure measured this way can be short by those few cycles and no more. The workload bench prints ``FIGURE burst_cycles N`` (the longest such interval) and ``FIGURE slot_cycles N`` (from the last sample of the slot to the last word of the eighth record accepted).
