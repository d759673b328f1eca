Camas-MUD plan
==============

Camas-MUD detects the two GMSK users that share an uplink timeslot on paired training sequences (VAMOS). One instance serves the eight carriers of the chip. For every paired burst it estimates both users' channels jointly, equalizes the stronger user, subtracts it, equalizes the weaker user on the residual, and then refines both channels from the decisions in up to two more passes. The soft values of the last pass leave on the east port as one 59-word record per burst.

The block is one flat level, ``camas_mud``, in sky130hd at 83.33 MHz (``clk_core``, 12.0 ns), with eight SRAMs and about 37,000 cells. This document is the specification. Ports, registers (interface revision 0x02), records, resets and collision outcomes are in the Camas-MUD interface document, and the reference model in model/ follows this document bit for bit.

Data flow
---------

Samples arrive on ``clk_rx`` through an 8-entry asynchronous FIFO. Ingest derotates them and writes each carrier's circular region of 256 words in the four sample SRAMs. When a carrier's window of 160 samples is complete, the sequencer queues it. Bursts are processed one at a time, and every unit below runs on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - instance
     - function
   * - ``u_rx_front``
     - registers the west port and writes the FIFO (``clk_rx``)
   * - ``u_ingest``
     - reads the FIFO, derotates, writes the sample SRAMs, reports complete windows
   * - ``u_sample_store``
     - four 512x32 SRAMs, carrier c in SRAM c/2 at words (c mod 2) x 256 + index
   * - ``u_estimator``
     - holds ``u_mac_array`` (``MULTIPLIERS`` signed 16x16 multipliers); estimate, autocorrelation, noise, matched filter, re-estimation with an LDL' solve
   * - ``u_coef_store``
     - one 512x32 SRAM with four pseudo-inverse tables of 128 words
   * - ``u_trellis``
     - 16-state add-compare-select, one symbol a cycle, traceback and soft values; holds ``u_survivor_store`` (256x32)
   * - ``u_decision_store``
     - both users' 148 decisions of the current pass, in flops
   * - ``u_cancel``
     - regenerates the stronger user from its decisions and taps, writes the residual
   * - ``u_residual_store``
     - one 512x32 SRAM holding the residual of the current burst
   * - ``u_formatter``
     - packs soft values four to a word into a 256x32 buffer and sends records east
   * - ``u_sequencer``
     - carrier queue, admission, phase order, clock-gate enables, drops
   * - ``u_cfg_regs``
     - AXI4-Lite registers, coefficient access and the interrupt output (``clk_cfg``)

Each user u of a carrier has an arrival offset d_u of 0 to 3 symbols (``CARRIER_CFG``), so the two handsets may arrive at different timing advances. The sequencer copies both offsets, the carrier's table number, the pass count and the soft gain at burst start and holds them for the burst. The estimate window, the matched filter, cancel and re-estimation all apply the offsets, and software builds each pseudo-inverse table for one pair of training sequences and one pair of offsets. Carriers may share a table only when they share both.

Phases of a paired burst
------------------------

After derotation the GMSK symbols are real (plus or minus one), so the pseudo-inverse is real and regeneration needs no multiplier. A burst runs these phases in order:

1. Estimate. Both users' five complex taps from the training samples, then the autocorrelation and energy of each channel and the noise exponent from the training residual. The user with more channel energy is the stronger user for the whole burst.
2. Stronger user. Matched filter from the samples, trellis forward pass with survivor writes, traceback into the decision store with soft values. Cancel runs beside the traceback and writes the residual.
3. Weaker user. The same pipeline with the matched filter reading the residual.
4. Re-estimation, once per pass (``CTRL`` passes, 0 to 2). Both users' taps are solved again from the decisions of the previous pass, and phases 2 and 3 repeat with the new taps.

Only the detections of the last pass write soft values into the record. When the passes count is 0, phases 2 and 3 run once and send their values.

Numeric formats
---------------

Every step is bit-exact between the model and the RTL. We use these operations:

- ``rsr(x, s)`` is ``(x + 2^(s-1)) >>> s`` for s > 0 (rounding right shift), x for s = 0 and ``x << -s`` for s < 0. A saturation stated with it follows the shift.
- ``sat_n(x)`` saturates to n-bit two's complement.
- ``msb(x)`` is the index of the highest set bit of x > 0, and 0 for x = 0.
- Symbol a is +1 for bit 0 and -1 for bit 1. A symbol whose index falls outside 0 to 147 counts as 0.

Products and sums are exact unless a width is given. Symbols 0 to 2 and 145 to 147 of a burst are tail (+1), 3 to 60 and 87 to 144 are data, and 61 to 86 are training.

Derotation and windows
^^^^^^^^^^^^^^^^^^^^^^

Sample k of a carrier counts from its latest ``rx_burst_start`` (the sample that carries it is k = 0) and is multiplied by (-j)^k:

.. list-table::
   :header-rows: 1

   * - k mod 4
     - stored (re, im)
   * - 0
     - (I, Q)
   * - 1
     - (Q, -I)
   * - 2
     - (-I, -Q)
   * - 3
     - (-Q, I)

Negation saturates (-(-32768) gives 32767). A window is the 160 samples from a burst start, and y[n] is its sample n (16-bit re and im). Since a slot is 156 or 157 samples, samples 156 to 159 of a window already belong to the next burst and are derotated for it. No phase reads beyond y[154].

A user's symbols reach the window at its offset, so without noise and the other user

.. code-block:: text

   y[n] = sum over k = 0..4 of h_{u,k} a_u[n - d_u - k]

Estimate
^^^^^^^^

Let n0 = 65 + max(d0, d1). The 22 samples y[n0] to y[n0 + 21] are the columns of the table, and row r = u x 5 + k gives tap k of user u. Each part is

.. code-block:: text

   h_r = sat16(rsr(sum over j = 0..21 of P[r][j] y[n0 + j], 15))

with P[r][j] the signed 16-bit coefficient (value P / 2^15). A sample is fully inside user u's training response when n - d_u - 4 >= 61 and n - d_u <= 86. Only 22 - ``|d0 - d1|`` columns are inside both, and software writes the last ``|d0 - d1|`` columns as zero.

Scaling
^^^^^^^

For each user and lag k = 0 to 4

.. code-block:: text

   s_{u,k} = sum over j = 0..4-k of (hr_j hr_{j+k} + hi_j hi_{j+k})
   E_u     = s_{u,0}
   sigma_u = msb(E_u) - 11                      (signed)
   ss_{u,k} = sat16(rsr(s_{u,k}, sigma_u))      k = 1..4

The stronger user is 1 when E_1 > E_0 and 0 otherwise (a tie goes to user 0). Scaling by sigma keeps the matched-filter output near 2^11 whatever the input level.

Noise exponent
^^^^^^^^^^^^^^

The noise exponent comes from the first estimate's training residual and is kept for every pass. With t_u the training symbols from table words 120 and 121, for j = 0 to 21 while n = n0 + j <= 86 + min(d0, d1):

.. code-block:: text

   e[n]      = y[n] - sum over u, k of h_{u,k} t_u[n - d_u - k]
   noise_sum = sum of (e_re^2 + e_im^2), saturated at 2^40 - 1
   f         = msb(noise_sum)

The residual e is exact (20 bits signed covers every input).

Soft shift
^^^^^^^^^^

Each user's soft values are shifted by

.. code-block:: text

   R_u = f - sigma_u - 5 - g        clamped to -15..31

where g is the soft gain from ``CTRL``. With about twelve degrees of freedom in the training residual, this makes a soft value close to 2^g times the log-likelihood ratio of its symbol.

Matched filter
^^^^^^^^^^^^^^

For user u and source x (the samples for the stronger user, the residual for the weaker one), n = 0 to 147:

.. code-block:: text

   z_n  = sum over k = 0..4 of (hr_{u,k} xr[n + d_u + k] + hi_{u,k} xi[n + d_u + k])     (36 bits)
   zs_n = sat16(rsr(z_n, sigma_u))

The outputs stream to the trellis in order of n, one a cycle when ``MULTIPLIERS`` is 10 or more, one every two cycles below.

Trellis
^^^^^^^

The 16 states hold the last four bits, s = {b_{n-3}, b_{n-2}, b_{n-1}, b_n} with b_n in bit 0. The predecessor of s that drops bit x = b_{n-4} is s' = (s >> 1) | (x << 3). The branch increment is

.. code-block:: text

   lambda(s, x) = a_n (zs_n - sum over k = 1..4 of ss_k a_{n-k})     (20 bits)

Path metrics are 24 bits and wrap modulo 2^24. Before n = 3 the metric is 0 for states 0 and 8 and -2^20 for the other fourteen, because the leading tail fixes b_0 to b_2. For n = 3 to 147 each state takes the candidate PM_{n-1}(s'_x) + lambda(s, x) with x = 1 when the difference of the two candidates, read as signed 24-bit, is greater than zero, and x = 0 otherwise. Survivor word n (3 to 147) holds zs_n in [31:16] and the 16 decision bits in [15:0]. The Equalizer document (sections Add-compare-select and Start and end states) gives the structure that meets these rules in one cycle.

Traceback and soft values
^^^^^^^^^^^^^^^^^^^^^^^^^

The trailing tail fixes three of the four bits of the end state, so traceback starts from state 8 when PM(8) - PM(0), as signed 24-bit, is greater than zero, and from state 0 otherwise. From n = 147 down to 3, b_n is bit 0 of s_n, x is decision bit s_n of word n, and s_{n-1} = (s_n >> 1) | (x << 3). Bits b_0 to b_2 are 0. The decision store keeps b_0 to b_147 of each user.

For the data symbols n (3 to 60 and 87 to 144)

.. code-block:: text

   soft_n = zs_n - sum over k = 1..4 of ss_k (a_{n-k} + a_{n+k})
   v_n    = clamp(rsr(soft_n, R_u), -127, 127)

R_u > 0 is a rounding right shift and R_u <= 0 a left shift by -R_u. The record order of the values is in the interface document.

Cancel
^^^^^^

After the stronger user s has been traced back, in every pass,

.. code-block:: text

   r[n] = sat16(y[n] - sum over k = 0..4 of h_{s,k} a_s[n - d_s - k])     n = 0..159, per part

is written to residual word n. The weaker user's matched filter reads r.

Re-estimation
^^^^^^^^^^^^^

Each pass builds the normal equations from the decisions of the previous pass and the stored samples (not the residual). For n = 4 + max(d0, d1) to 147 + min(d0, d1):

.. code-block:: text

   x_n  = [a_0[n - d0 - k] for k = 0..4, a_1[n - d1 - k] for k = 0..4]
   A    = sum of x_n x_n^T          (10 x 10)
   c_re = sum of x_n yr[n],   c_im = sum of x_n yi[n]

A h = c is solved by an LDL' factorization with ten reciprocals on the multiplier array. The fixed-point formats, rounding and the pivot threshold are given in the Channel estimation document (section Re-estimation solve). When a pivot is below the threshold, the pass keeps the previous taps and sets the fallback flag of the record. New taps give new s, E, sigma, ss and R by the same formulas. The noise exponent and the user order stay as the first estimate set them.

Reference model
---------------

model/camas_model.py composes the phases above from the estimation functions (model/estimation.py, model/ldl.py) and the equalizer functions (model/equalizer.py). It also derotates raw samples, cuts windows, and builds burst records and drop headers. All of the fixed-point path uses Python integers.

model/channel.py makes test bursts. Two GMSK users are written in the linearized (Laurent) form after derotation, as real symbols through random complex five-tap channels at their own offsets, with a chosen power ratio and white noise, quantized to 16 bits and rotated by j^k so that derotation recovers them. The training sequences are the eight normal-burst sequences of TSC set 1 (3GPP, Multiplexing and multiple access on the radio path, section 5.2.3). We pair two different sequences of set 1 for the two users. Not every pair is usable at every offset pair, and we keep pairs whose joint training matrix stays well conditioned at all sixteen offset pairs:

.. list-table::
   :header-rows: 1

   * - TSC pair
     - worst condition number
     - largest coefficient
   * - 0 and 3
     - 3.35
     - 0.197
   * - 1 and 2
     - 3.35
     - 0.197
   * - 1 and 3
     - 4.02
     - 0.252
   * - 0 and 7
     - 4.23
     - 0.300

Some other pairs are singular at some offsets (5 and 6, for example). The pseudo-inverse is (M'M)^-1 M' over the 22 - ``|d0 - d1|`` usable rows, quantized to Q1.15.

Bit error rate
^^^^^^^^^^^^^^

``python3 -m model.ber --bursts 300 --snr 10 15 20 25`` (seed 1) runs both receivers on the same quantized samples: user 0 at -20 dBFS, random offsets, the four TSC pairs in turn and two re-estimation passes. SNR is that of user 0 at unit channel gain and the ratio is user 1 to user 0. It printed these hard-decision bit error rates over the 116 data symbols of each user:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - ratio (dB)
     - user 0 fixed
     - user 0 float
     - user 1 fixed
     - user 1 float
   * - 10
     - 0
     - 1.13e-1
     - 1.13e-1
     - 1.18e-1
     - 1.17e-1
   * - 10
     - -5
     - 2.24e-2
     - 2.25e-2
     - 5.36e-2
     - 5.36e-2
   * - 10
     - -10
     - 1.72e-3
     - 1.72e-3
     - 1.62e-1
     - 1.62e-1
   * - 15
     - 0
     - 1.17e-1
     - 1.17e-1
     - 1.16e-1
     - 1.16e-1
   * - 15
     - -5
     - 1.20e-2
     - 1.20e-2
     - 2.22e-2
     - 2.19e-2
   * - 15
     - -10
     - 0
     - 0
     - 1.58e-2
     - 1.59e-2
   * - 20
     - 0
     - 1.00e-1
     - 1.00e-1
     - 1.02e-1
     - 1.01e-1
   * - 20
     - -5
     - 8.88e-3
     - 8.85e-3
     - 1.70e-2
     - 1.70e-2
   * - 20
     - -10
     - 0
     - 0
     - 0
     - 0
   * - 25
     - 0
     - 1.10e-1
     - 1.10e-1
     - 1.10e-1
     - 1.11e-1
   * - 25
     - -5
     - 7.04e-3
     - 7.04e-3
     - 1.33e-2
     - 1.33e-2
   * - 25
     - -10
     - 0
     - 0
     - 0
     - 0

The fixed-point path loses nothing measurable against the float reference at this level. Both fail at equal power, where the stronger user is detected against interference as strong as itself and its errors carry into the residual. This is a limit of successive cancellation, not of the number formats. At -72 dBFS (``--level -72 --snr 10 --ratio -5``, 60 bursts) the weaker user's rate rises from 5.3e-2 (float) to 6.9e-2 (fixed), because its taps are then only a few LSB.

Soft value limits
^^^^^^^^^^^^^^^^^

Soft values must follow the SNR of their user and not the input level. ``python3 -m model.sweep`` (seed 1, 20 bursts a point, gain 0) puts the stronger user at five levels from -12 to -72 dBFS at an SNR of 10 dB, with the weaker user 0, 5 or 10 dB below it. Every level of a ratio reuses the same bits, channels and noise. The sweep fails unless every user at every point meets these limits:

- at most 10% of the values saturated (magnitude 127)
- mean magnitude from 2 to 80
- for each ratio and user, the largest mean magnitude over the levels at most twice the smallest

It passed with these mean magnitudes:

.. list-table::
   :header-rows: 1

   * - ratio (dB)
     - user
     - -12 dBFS
     - -27 dBFS
     - -42 dBFS
     - -57 dBFS
     - -72 dBFS
     - largest saturated fraction
   * - -10
     - 0
     - 44.3
     - 44.7
     - 42.6
     - 40.8
     - 27.9
     - 0.031
   * - -10
     - 1
     - 5.2
     - 5.3
     - 5.1
     - 4.8
     - 3.2
     - 0
   * - -5
     - 0
     - 51.3
     - 51.9
     - 52.4
     - 52.9
     - 32.4
     - 0.052
   * - -5
     - 1
     - 14.9
     - 15.0
     - 15.3
     - 15.5
     - 9.3
     - 0
   * - 0
     - 0
     - 39.7
     - 40.1
     - 40.6
     - 42.2
     - 26.9
     - 0.019
   * - 0
     - 1
     - 38.2
     - 38.7
     - 39.1
     - 38.3
     - 25.6
     - 0.020
   * - 5
     - 0
     - 14.9
     - 15.1
     - 15.2
     - 14.8
     - 9.4
     - 0
   * - 5
     - 1
     - 50.8
     - 51.4
     - 52.0
     - 50.7
     - 32.8
     - 0.013
   * - 10
     - 0
     - 5.8
     - 5.8
     - 5.8
     - 5.4
     - 3.7
     - 0
   * - 10
     - 1
     - 50.0
     - 50.6
     - 49.6
     - 46.5
     - 29.4
     - 0.025

The values fall by about a third at -72 dBFS. There the taps are a few LSB and their rounding adds to the training residual, so on the same draws f is one higher than scale alone gives in about 60% of the bursts. The worst spread (1.63) stays within the limit. With ``--gain 4`` the sweep fails on saturation, as it must. The levels case holds the same limits for each of its bursts.

Test cases
^^^^^^^^^^

``python3 -m model.gen_cases`` writes the cases below into tests/cases/, each with samples, register writes, tables, expected records and an info.txt that lists every burst. Each case is whole slots that wrap, so a testbench can repeat it. The generator checks that the model's windows equal the samples it derotated, that no window is dropped, and the case's own condition.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - condition checked by the generator
   * - workload
     - eight carriers, two slots, four tables with mixed offsets, ratios within plus or minus 10 dB, SNR 12 to 25 dB, two passes
     -
   * - levels
     - stronger user at -12, -42 and -72 dBFS on three carriers with the same draws, ratios of -6 and +6 dB
     - soft value limits
   * - payload
     - constant and alternating payload on user 0 or user 1, gain 1
     -
   * - lastbit
     - SNR 30 dB, symbol 144 set to -1 for both users, no re-estimation, gain 3
     - no decision error
   * - offsets
     - relative offsets 0 to 3 on four tables, one pass, gain 2
     -
   * - fallback
     - both users send the same training sequence and payload at the same offset, SNR 30 dB, two passes, gain 1
     - every pass falls back and keeps the estimate's taps, decisions and soft values, header bit 23 set, no decision error

Cycle budget
------------

A burst may take at most 3,600 cycles from its start to its last word accepted east with ``sb_ready`` high. The measured figures below come from the unit benches of the estimator and the equalizer and from the top-level bench's workload run, all at commit 6d920a5, with ``MULTIPLIERS`` changed in a copy of the package for 8, 10 and 16. Beside them stand the figures of the schedule model (``python3 -m model.schedule``), which prints both. The unit figures are the longest over the benches' scenarios, which is at equal offsets.

.. list-table::
   :header-rows: 1

   * - cycles
     - 8 multipliers, measured
     - 8 multipliers, model
     - 10, 12 or 16, measured
     - 10, 12 or 16, model
   * - operation 0 (estimate, scaling, noise), command to ``cmd_done``
     - 294
     - 294
     - 240
     - 240
   * - matched filter, 148 outputs
     - 316
     - 316
     - 164
     - 164
   * - operation 2 (one re-estimation)
     - 535
     - 535
     - 489
     - 489
   * - ``det_done`` from ``det_start``, stream from the next cycle
     - 450
     - 450
     - 303
     - 303
   * - cancel done, started with the first decision
     - 467
     - 467
     - 320
     - 320
   * - burst, two re-estimation passes (``burst_cycles``)
     - 4,323
     - 4,323
     - 3,265
     - 3,265
   * - eight carriers of a slot (``slot_cycles``)
     - none, carrier 6 dropped
     - carrier 7 dropped
     - 25,291
     - 25,279

The model counts these steps:

- The estimate reads its 22 samples first, and the 110 coefficient words follow at one a cycle from 22 cycles after the first sample read. Read data is usable three edges after its request, and the accumulators hold a sum five cycles after its issue. This part does not depend on the multiplier count.
- The autocorrelation takes one issue per user and lag, and the noise sum three issues per training sample. Each issue is a dot product of up to ten terms, so at 8 multipliers it needs two. The square of the last error waits for that error to leave the array.
- The matched filter gives its first output after five sample reads and the two latencies, then one a cycle from 10 multipliers up and one every two cycles at 8.
- Traceback starts 7 cycles after the last forward symbol and takes 148 cycles. Cancel starts one cycle after the first decision and is done 165 cycles later, 18 cycles after the traceback, so the stronger user's phase ends with cancel.
- The normal equations take the rows plus 9 cycles (153 at equal offsets). Each column of the factorization waits for the longer of its W issues and its pivot loop (pivot issue, array latency, 5-cycle reciprocal), then scales the column. The back substitution chains the ten rows through the array.
- The sequencer issues every phase at the edge after its inputs are ready. A burst starts 11 cycles after its last sample reaches the west port, or 3 cycles after the previous record closes, and its last word is accepted 65 cycles after its own close.

At 10 multipliers and more a burst takes 3,265 cycles, 9% below the limit, and the three counts give the same schedule because ten products fill one issue. At 8 the matched filter halves its rate and every dot product of ten terms takes two issues, so a burst takes 4,323 cycles, over the limit.

The bench sends a sample line every 23 ``clk_rx`` cycles where the channelizer takes 24, so its eight windows of a slot complete 258 cycles apart instead of 269. At that spacing the model gives 25,290 cycles for the slot, one below the bench.

Slot timing and sizes
---------------------

These are the sizes and margins the design is built around.

Window of 160 samples
   The last sample any phase reads is symbol 147 at offset 3 through tap 4, which is y[154]. We keep 155 samples rounded up to 160 (five 32-word blocks), which also holds the first samples of the next slot.

96 symbol periods
   Each carrier's region holds 256 samples, so a completed window stays intact while 256 - 160 = 96 more samples arrive.

29,538 cycles
   A symbol period is 48/13 us (about 307.7 cycles of ``clk_core``). 96 periods are 354.5 us, which is 29,538 cycles. The eight bursts of a slot must finish in that time, which leaves 3,692 cycles a burst. The 3,600-cycle limit keeps 2.5% in hand.

Admission limit of 84 samples
   When k samples of the carrier have been stored in its region since the window completed, the first word of the window is overwritten by the (96 - k)-th sample to come, which can arrive after as few as 95 - k symbol periods. A burst of 3,600 cycles needs 11.7 periods, so 95 - k must be at least 12 and k at most 83. A window with 84 or more stored samples since completion is dropped as too late. Samples that are discarded (no open window, carrier disabled) are not stored and do not count. The measured burst of 3,265 cycles needs 10.6 periods. At 8 multipliers the 4,323-cycle burst needs 14.1 periods, so k would have to stay at 80 or less.

59-word records
   Each user has 116 data symbols, so a burst gives 232 soft values of 8 bits. Four fit in a word, giving 58 data words and one header.

8 reserved buffer words
   The sequencer keeps one pending drop per carrier, so at most eight drop headers wait for the buffer at once. The other 248 words hold four whole records.

At 10 multipliers and more the eight bursts of a slot end 25,291 cycles after the last window completed (the workload run), which is 86% of the 29,538 available. At 8 multipliers the bursts follow each other about 4,240 cycles apart. The model then has the eighth carrier reach its admission check 95 samples after its window completed, so it is dropped as too late and service falls to seven carriers. The workload run at 8 stopped at the drop of carrier 6, which its faster line spacing brings to 85 samples.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 12.0 ns
     - chip PLL
     - every unit but the two below
   * - ``clk_cfg``
     - 24.0 ns
     - ``clk_core`` halved at the chip clock generator, rising edges aligned at 0
     - ``u_cfg_regs``
   * - ``clk_rx``
     - 19.23 ns
     - channelizer, asynchronous
     - ``u_rx_front``
   * - ``scan_clk``
     - 40.0 ns
     - test, shift only
     - every register in shift mode

Each functional clock passes a ``clock_mux`` at the root (``u_clkmux_core``, ``u_clkmux_cfg``, ``u_clkmux_rx``), which selects ``scan_clk`` when ``test_mode`` is high. The modes are func and shift. Crossings between ``clk_cfg`` and ``clk_core`` are timed as synchronous, since both come from one PLL with aligned edges, so ``clk_cfg`` is balanced to within 0.3 ns of the ``clk_core`` mean. Commands from ``clk_cfg`` are levels held for at least one of its cycles, and events from the core are held in sticky bits until ``clk_cfg`` clears them. ``cfg_irq`` is a single ``clk_cfg`` register fed from those bits and from the enables and master enable of ``IRQ_ENABLE``, so the status bits reach it on timed ``clk_core`` to ``clk_cfg`` paths.

The estimator and the trellis take ``clk_core`` through clock gates (``u_cg_estimator``, ``u_cg_trellis``) that the sequencer enables. The estimator clock runs from the admission of a burst until its record closes, except while the sequencer waits for cancel to finish after the stronger user's detection. The trellis clock runs from the start of each detection until its matched filter and traceback are done. Between bursts both clocks are stopped. Both run while the core is in reset, so that the synchronous reset reaches the gated registers, and ``scan_en`` opens both gates for shift.

``clk_rx`` crosses only through the FIFO. Its Gray pointers pass two-flop synchronizers, and the FIFO storage is read under the synchronized write pointer, so the storage read is a qualified crossing bounded at one ``clk_core`` period without hold. Reset behaviour of each domain is given in the interface document.

Every ``clk_core`` sink sees 2.0 to 3.2 ns of insertion delay at ss, unscheduled sinks stay within 0.6 ns of each other, and two sink groups are scheduled, each within 0.2 ns of its planned latency:

- ``sram_clk``, the clock pins of all eight SRAMs, planned at 2.75 ns, about 0.2 ns after the registers. SRAM read data follows the falling edge and is registered at once, at the next rising edge, in registers that stand at the macro's edge beside its data pins (for the sample banks one register per bank, with the bank select after the registers). How long the macro holds its read data after its next rising edge has not been measured, so every register that captures read data must take that edge before the SRAM does. Each such register is clocked from its SRAM's own branch, ahead of the branch's last delay cells, and its clock must lead the SRAM pin by at least its hold requirement plus the 0.05 ns hold uncertainty, at ss, tt and ff with the 5% derates, crediting only the common part of the two paths. A read with no output hold then still meets hold. Each SRAM pin is clocked through its port's gate, which ends the branch after the capture registers' taps. The gate shrinks about 2.9 times from ss to ff against 2.3 for the pad cells (design review, P5), so a lead that a pad of the same delay keeps at ff is partly lost. The read port's clock therefore aims at its latest capture register plus 0.3 ns at ss, where 0.2 ns kept the lead without the gate, and its capture registers aim 0.1 ns ahead of the register target (2.40 ns), so that the pin stays on its schedule. On the routed layout of commit 9a9743d (``make route`` and ``make clock-report``) the gates take 0.30 to 0.31 ns from their clock pin to the SRAM pin at ss and 0.09 ns at ff, and the worst capture register leads its SRAM pin by its hold requirement plus 0.052 ns at ff, where the layout of 0e8c53a without port gates kept 0.019 ns. The coefficient SRAM's register port is read back by ``clk_cfg`` registers, which also stand at the macro. Its select lasts a whole ``clk_cfg`` cycle, but a ``clk_core`` register that follows the select lets the macro take it at the ``clk_core`` edge in the middle of that cycle alone. No access starts at the ``clk_cfg`` edge of the capture, so the read word holds for a ``clk_core`` period after it, and the read-back needs no lead over the SRAM pin for any ``clk_cfg`` arrival in the window that the integration notes publish. The read-back registers still hang from a ``clk_cfg`` trunk of their own 0.2 ns ahead of the register target, with the SRAM pin following them, which costs the read-back's setup path as much.
- ``trellis_acs``, the path-metric registers, planned at 2.60 ns. The add-compare-select loop runs from path metric to path metric and closes in one cycle within the group, so no offset is taken, and none could shorten the loop. The group stays where the trellis tree puts it.

The schedule is a committed table of group, instance pattern and planned latency at ss. ``clk_cfg``, ``clk_rx`` and ``scan_clk`` stay under 3.2 ns, and ``clk_cfg`` within 0.3 ns of the ``clk_core`` mean. Both SDCs hold every clock path to 0.9 ns of slew, tighter than the 1.0 ns of data, because a slow edge costs short-circuit power in every cell of the tree. The clock report reads the slew at every pin of each tree, gates included, in both modes at ss, tt and ff.

Clock tree
^^^^^^^^^^

The three functional clocks leave their multiplexers beside the south clock ports, about 1,000 um from the centre of the core and up to 2,200 um from the furthest register. We build the trees ourselves, because the stock builder balances gated and free branches coarsely and spends two or three stages more on its H-tree at ss. The structure follows from the slow corner's figures for a ``clkbuf_16``:

- A stage costs 0.3 to 0.8 ns, most of it for the wire that it drives. Trunks get a repeater every 2,200 um, so that the trellis trunk (about 2,100 um from its gate) is a single stage, which took 0.2 ns off the slowest tree. At the slow corner's extracted 0.2 fF per um on met3 and met4 such a stage drives about 0.45 pF. Met1 and met2 have five times the resistance, and a 2,000 um trunk routed 1,640 um on met2 reached 1.4 ns of slew, so trunks, branches and the upper tree levels are held to met3 and met4.
- The two root gates, ``u_cg_estimator`` and ``u_cg_trellis``, stand beside their multiplexer, so that each gets a sharp edge and drives only the first buffer of its trunk. The gated estimator (6,319 registers) and trellis (1,086) trees hang from their own trunks. Splitting them into regions of their own, and fewer or more tree levels, made them slower on the placement estimate.
- The other sinks of each domain are split into regions of about 400 registers, each with a trunk from the multiplexer to the region's centre.
- At the end of each trunk the tree's top level stands together, each of its buffers driving one wire into its part of the region, then up to 12 buffers a node within 500 um, then leaves of up to 20 registers within 200 um, which keeps every clock pin under 150 ps of slew at typical.
- Trees are padded at the input of their trunk's last buffer with delay cells, so that a strong buffer always drives the wire beyond them, up to 0.25 ns below the slowest tree on the placement estimate, since the pad cells come out slower on the routed layout. ``clk_cfg`` and ``clk_rx`` follow the ``clk_core`` mean, so that in shift, where ``scan_clk`` drives every tree, no port register arrives early.
- In shift the ``scan_clk`` port's buffer, which the sign-off needs between a port and logic, adds its delay to every sink. It stands beside the three multiplexers and is a ``buf_12``, which gives the earliest arrival at them of the kit's buffers (about 0.21 ns over the functional path at ss).
- Each SRAM clock pin gets a branch of its own from its old source, ending at the clock pin of its port's gate, which stands at the macro pin and drives it alone. The registers that capture the port's read data hang from leaves of the same branch, ahead of the branch's delay cells and the gate, and a pad ahead of the branch's last repeater brings them to their target. The SRAM path is padded after them and always keeps one pad cell. The gate takes the place of the buffer that ended the branch before release 2.0.
- A bank gate drives a cluster of up to 20 of its registers within 300 um through one ``clkbuf_16`` beside it, and stands amid that cluster. A bank that placement spreads wider gets a copy of its gate for each further cluster, named after the gate with a ``_copyN`` suffix and on the same clock, enable and test enable nets, so every copy is the same gate and stays at its bank. The gates of a region stay off its net while the region's tree is built and padded. They then hang from a tree of their own: a buffer at the trunk's end, fed ahead of the region's pads, drives one level of buffers there, each over gates within 500 um. Pad cells ahead of that buffer bring the region's banks to the register target, and a gate whose own registers still come early gets pad cells of its own ahead of its clock pin. With clusters of 400 um the tap banks' clock pins slewed to 168 ps at tt, and without the gates' own pads the sample buffer's copies came 0.4 ns ahead of the slowest trees.
- The pad cells are chosen on the placement's wire estimate, and the branches and capture registers aim 0.2 and 0.05 ns low there. The post-route ECO trims them on the extracted parasitics at ss, register chains first, then the bank gates and the SRAM branches last: every pad of a chain, and the end buffer of a branch without a gate, takes the master that brings its sinks closest to their target (2.50 ns for registers, 2.40 ns for capture registers behind a gate, the schedule for SRAM pins, never below a read port's capture bound), and a branch that no choice can place between its capture bound and 0.1 ns past its target gets a second pad cell.

The slowest trees set the register mean. They are the two root-gated trees, each with its multiplexer, gate, trunk and two or three tree levels and no pad. A bank gate adds its own delay to its bank, so a single gate over a bank that placement spreads over hundreds of microns, with a tree of its own below it, comes late even on the trunk ahead of its region's pads. On the routed layout of an export of ed1167c (``make all`` and ``make clock-report``) one gate brought the sample buffer's 704 registers to 3.33 ns at ss and widened the ``clk_core`` spread to 1.20 ns. With a gate for each cluster, on an export of 5c53e69, the latest bank ends at 2.80 ns, under the estimator's tree at 2.89 ns.

Floorplan
---------

The outline is a rectangle 1.3 wide to 1 high. Signals route on met1 to met4, and the power grid uses met1 rails with met4 vertical and met5 horizontal straps, the met5 straps being the block's supply pins towards the chip.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - 6
     - 1.707
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - 2
     - 0.381

The macros cover 2.09 mm2. SRAM pins lie on all four edges and the macros block met1 to met4, so neighbouring macros share a channel of at least 60 um, and a macro keeps 60 um to the core edge on every side where it has pins. The core size follows from the cell estimate:

- 37,000 cells with scan flops are about 0.45 mm2, so cells and macros take 2.54 mm2.
- At 45% starting utilization the core is 5.64 mm2, which at 1.3:1 is about 2.71 x 2.08 mm.
- The first synthesis fixes these figures. Utilization is the netlist's cell area plus the macro area over the core area.

The placement follows the data flow from west to east:

.. code-block:: text

   north:  AXI pins   cfg_regs   [coef_store]          [survivor_store]
   west  rx_front, ingest [S0..S3 column] | mac_array, estimator | trellis | formatter [soft buffer]  east
   south:            test pins, clocks   [residual_store]     (sequencer near the centre)

As built (release layout, commit 07b96e4), with the core fixed at 2,824.86 x 2,173.28 um and its origin at (10.12, 10.88) um on the die:

.. list-table::
   :header-rows: 1

   * - macro
     - lower left (um)
     - orientation
   * - ``u_sample_store.u_bank0`` to ``u_bank3``
     - (160.08, 163.86), (160.08, 646.86), (160.08, 1,129.86), (160.08, 1,612.86)
     - N
   * - ``u_coef_store``
     - (1,083.30, 1,702.56)
     - FS
   * - ``u_trellis.u_survivor_store``
     - (1,826.66, 1,721.60)
     - FS
   * - ``u_formatter.u_buffer``
     - (2,294.94, 893.60)
     - N
   * - ``u_residual_store``
     - (1,522.60, 74.16)
     - N

- The four sample SRAMs stand in a column 150 um from the west core edge, with their port 0 pins facing the strip that holds ``u_rx_front`` and ``u_ingest`` beside the rx pins. Their pitch is 483 um, which leaves 66.5 um channels, and every top edge lies 0.8 um above a multiple of 6.9 um, where the SRAM pins line up with the router's grid (other offsets overflowed).
- The coefficient SRAM sits north of the multiplier array with its read port towards it, the survivor SRAM north-east beside the trellis.
- The residual SRAM sits south, east of the clock ports, between cancel and the trellis. No macro covers the 180 um strip north of the clock ports, so the trunks leave the multiplexers directly.
- The formatter and its buffer sit at the east edge near the ``sb_*`` pins.

Power grid
^^^^^^^^^^

The grid has met1 rails on every row (0.48 um), met4 straps of 1.6 um every 55.2 um, and met5 straps of 3.2 um every 82.8 um across the whole die. The met5 straps are the block's supply pins, and the chip's met5 straps join them at both ends. Each SRAM brings its own met4 ring, which the met5 straps cross and drop vias onto.

- The requirements allow 3% of static drop per rail, 48 mV at ss. The block draws about 77 mA at tt (139 mW at 1.8 V in run 05, the SRAMs at the specification's 9 and 6 mW each).
- The met5 pitch of 82.8 um is twelve times the SRAMs' 6.9 um placement grid, so the straps keep the same place over every macro. It gives 26 straps per net across the 2,195 um die height. Fed at both ends, each carries about 3 mA along half the die's width, which drops under 10 mV on a 3.2 um met5 strap.
- The met4 pitch of 55.2 um is 60 met4 tracks, of which each strap takes about 4%, so that every row segment between two straps is at most 27.6 um from a via stack.
- Run 05 measured 0.51% (VDD) and 0.62% (VSS) with the sign-off's static analysis fed at both ends of every met5 strap. The chip's own drop comes on top of this, since in a hierarchy the levels' drops add, so the block keeps most of the 3% free for the chip.

Spare cells
^^^^^^^^^^^

A late functional fix must be possible in the metal layers alone, so the base layers carry groups of spare cells. Each group holds the gates below and one tie cell, whose low output holds every spare input. Outputs are left open. About a third of the groups also hold a scan flop, with its clock, data, scan data and scan enable on the same tie net, so it is off the clock tree and out of the chains.

The mix follows the control logic, where late fixes are most likely. ``make spare-mix`` counts the cell kinds of ``u_cfg_regs``, ``u_formatter``, ``u_ingest``, ``u_rx_front`` and ``u_sequencer``, and of the estimator and trellis registers that sequence them, each gate counted with the unit of the registers that it feeds:

.. list-table::
   :header-rows: 1

   * - kind in the control logic
     - share
     - spare, per group
   * - flops (``dfxtp``, scan-swapped later)
     - 26.1%
     - ``sdfxtp_1`` in the groups that the flop reach needs
   * - AND-OR and AND-OR-invert (``a22o``, ``a22oi``, ``a21oi``)
     - 24.2%
     - ``mux2_2`` and ``a21oi_2``
   * - ``nand2``
     - 11.2%
     - ``nand2_2``
   * - ``inv``
     - 7.0%
     - two ``inv_2``, which also make an inverting pair
   * - OR-AND-invert (``o21ai``, ``o22ai``)
     - 9.6%
     - ``o21ai_2``
   * - ``nor2``
     - 4.3%
     - ``nor2_2``
   * - ``and2``, ``or2``
     - 2.3%
     - ``and2_2`` and ``or2_2``
   * - ``xor2``, ``xnor2``
     - 1.5%
     - ``xor2_2``, which an inverter turns into XNOR
   * - buffers for long nets
     - (none in RTL)
     - ``buf_4``, which drives about 0.1 pF (some 500 um of met3) at the slow corner

Every gate kind is in every group, because a fix needs its kinds near the logic that it changes, and the two-input kinds build the rest. The design has no asynchronously reset flop (every flop is reset synchronously), so the spare flop is the scan flop that every register uses. The gates have drive 2, one step above most of the logic, so that a spare can drive a net of a few hundred microns.

Reach sets the number of groups. Every logic cell must lie within 150 um (Manhattan) of a spare of each gate kind and within 300 um of a spare flop. A square lattice turned by 45 degrees covers the plane with diamonds of its reach, at one point to twice the reach squared, so at 134 um (16 um less than the limit, for the spread of a group's cells in legalization) it needs 133 groups over the logic area. Lattice points that fall in a keep-out move to the nearest free place, and cells that are then beyond 138 um get groups of their own (23 more). A lattice at 136 um with groups beyond 140 um left three cells up to 153.5 um from a spare. Groups keep 8 um from the macros, 20 um from the cells that read SRAM data, and out of the first 300 um of the strip north of the clock ports, where the multiplexers, gates and trunk buffers stand. Each control unit gets one more group where it covers the most of its registers. The groups are placed after timing repair in the placement stage, once the SRAM input drivers and repair buffers stand, and the ports count as cells, since later repair buffers them.

In run 13 the fabric has 160 groups, 52 of them with a flop: 1,972 cells with their tie cells, 2.3% of the 86,867 placed cells and 15,780 um2, 2.0% of the cell area. That is more than the 1.5% first aimed at, because no sparser lattice keeps every cell within 150 um of each kind. Every logic cell lies within 144.5 um of each gate kind and 275.2 um of a flop. The placed design, macros included, fills 48.0% of the core (45.1% at the start). The spares, their tie cells and tie nets are marked as not to be touched, so no repair sizes, removes or buffers them, and the final layout holds exactly the cells inserted. The hand-off package lists every spare and tie cell with its kind, group, place and orientation.

Release 2.0: power
------------------

Release 2.0 is a full-layer respin of revision 0x03 whose one job is power. The goal is at most 130.0 mW at tt on the activity of the bench's workload run, from the 144.5 mW of release 1.4 (run 18). Nothing changes at the ports, every other figure of release 1.4 is held, synthesis stays under the 74,000-cell ceiling, and the outline is derived again from release 2.0's own synthesis (RTL freeze, below). rtl/ holds revision 0x03 with both register revisions folded in, and the top-level testbench is the one that signed off release 1.4.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

We first built revision 0x03 as a full layout with no power change (the baseline of run record 20) and broke its power down by class, once with the workload's activity and once with an ingest-only stimulus, in which samples flow on every carrier and no burst is admitted (``make power-breakdown``, ``make power-ingest``):

.. list-table::
   :header-rows: 1

   * - class (mW at tt)
     - workload
     - ingest-only
   * - SRAM allowance of the limits
     - 66.00
     - 66.00
   * - SRAM clock pins
     - 31.67
     - 30.81
   * - register clock pins
     - 19.60
     - 9.47
   * - clock tree buffers and inverters
     - 10.23
     - 5.96
   * - clock net wire and sink pins
     - 10.56
     - 6.34
   * - combinational logic and register outputs
     - 6.38
     - 0.14
   * - delay pads, gates and multiplexers
     - 0.19
     - 0.19
   * - leakage and SRAM outputs
     - 0.14
     - 0.13
   * - total
     - 144.76
     - 119.03

The allowance is fixed by the limits. Of the other 78.8 mW, 72.0 mW is clock, and the logic's own switching is only 6.4 mW. With no burst admitted the block still takes 119.0 mW, because the SRAM ports and most registers are clocked in every cycle whether they do work or not. The measures therefore take out clock edges that do no work, in the order of the breakdown. The delay pads cost 0.19 mW together with the gates and multiplexers, so the trees keep their window, schedule and pads.

SRAM port gates
^^^^^^^^^^^^^^^

The SRAM views charge a port's clock pin 13.81 pJ per edge on the 512x32 and 9.59 pJ on the 256x32, whether the port is selected or not, and count both edges of a cycle. A port on the ungated clock thus costs 2.301 mW (512x32) or 1.598 mW (256x32), and the 14 ports outside the trellis gate take 30.81 mW in the baseline. Release 1.4 already selects every port only on an access, so the selects save nothing (design review, P1). On the workload run every port is accessed in 0.4% to 6.7% of the cycles, and the survivor SRAM's ports in 12.2% (``make power-duty``).

Each port's clock therefore passes a gate of its own, enabled by the port's registered select, so that the clock pin sees only the cycles of its accesses. At these duties the SRAM clock pins should keep a few percent of their 31.67 mW. Where the gate stands in the port's branch, and why its capture registers aim earlier, is given under Clocking (design review, P5).

Register bank gates
^^^^^^^^^^^^^^^^^^^

A register on the ungated ``clk_core`` tree draws 3.313 uW at its clock pin, and one below ``u_cg_estimator`` draws 1.450 uW, since that gate passes 0.438 of the edges (run record 20). The ungated tree clocks 2,504 registers (8.31 mW of clock pins and 11.03 mW in its 402 tree cells), and the estimator's gate 6,319 (9.16 and 7.61 mW). Many of these registers hold their value in most cycles through a multiplexer in front of the flop. ``make power-duty`` lists the 516 banks of 8 flops or more with their load duties, sorted by flops x (1 - duty).

A bank of n flops on a gate of its own saves about n x 3.313 uW x (c - d) of clock-pin power, where c is the share of cycles that its clock ran before and d its load duty, plus its share of the tree below the gate. Its hold multiplexers go as well, so a gate on a bank of 8 or more flops also lowers the cell count. The banks were taken from the top of the duty table under these rules:

- The enable is the union of every condition that loaded the bank, so every register takes the same values at the same edges as with its hold path.
- A gate opens in reset only where its bank has a reset value. Each term that only saves power and that the sign-off's mutant check draws is proved equivalent by ``make mutant-proofs`` (design review, P4).
- Every gate takes ``scan_en`` on its test enable, so every gate is open in shift.
- No gate stands in front of a synchronizer, a register of a clock crossing, a port register or an SRAM read-capture register. The trellis keeps its one gate.
- A bank gate inside the estimator takes the ungated ``clk_core`` and has the estimator's enable as a term of its own enable. Its bank then hangs from the core trunk beside ``u_cg_estimator``, not below it, because the estimator's tree has no insertion delay to spare in shift (design review, P2).
- The multiplier array's operands are not held. They already rest at zero while idle, and the mutant proofs assume that (design review, P3).
- An enable comes from a register or a short decode of registers, since it must be set up at the gate's clock pin, which leads the bank.

The clock gate notes list every gate with its enable and load duty, and the banks that keep their hold paths with the reason.

Measured savings
^^^^^^^^^^^^^^^^

Each measure was built as a whole routed layout and judged by ``signoff run --only power,slack`` (run record 20). None of these layouts is a full sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - workload (mW at tt)
     - ingest-only (mW at tt)
     - saving on the workload (mW)
     - cells after synthesis
   * - baseline (f0f0124)
     - 144.76
     - 119.03
     -
     - 74,169
   * - SRAM port gates (RTL of 8df0ef1)
     - 114.52
     - 88.24
     - 30.24
     - 74,355
   * - and the bank gates of cancel and the formatter (424aa6d)
     - 112.16
     - 86.01
     - 2.36
     - 72,480

The port gates took the SRAM clock pins from 31.67 to 1.25 mW, and their 16 gate cells cost 0.04 mW. The bank gates of cancel (142 flops) and the formatter (248 flops) took 1.25 mW off the register clock pins, close to the 1.29 mW that 390 flops at 3.313 uW would give, and 1.0 mW off the tree, and the netlist lost 1,875 cells with their hold multiplexers. With these two measures the workload figure is 17.8 mW under the goal.

The estimator's bank gates (commits 27215cf and ec107b3) move the 704 flops of its sample buffer from 43.7% to 14.9% of the cycles and 673 more flops (training sequences, error queue, energy, noise sum, taps and autocorrelations) to under 0.3%. Synthesis with every gate gives 69,635 cells. On run 21's layout, with all the gates, the block takes 110.0 mW at tt on the workload: the register clock pins draw 16.68 mW against the baseline's 19.60 mW, and the clock tree and its wire 18.91 mW against 20.79 mW, while the gates and their copies cost 0.46 mW and the pads 0.14 mW more (run record 21).

Revisions in metal
------------------

Release 2.0 is the base of any later change in metal. Its RTL in rtl/, its benches in tb/ and tests/unit/, the constraints and the flow build its layout from this checkout with ``make``, in build/camas_mud or the folder that ``BUILD`` names. At the release, ``make base-digest-update`` writes eco/base_2.0.digest from the recorded run's layout, a digest of its cells, pins, outline and GDS layers up to licon, and the digest is committed with the release. From then on the default goal holds every rebuild to it. That digest is not committed yet. No step reads the repository's history, so an export of a commit without .git builds in the same way as a clone.

A revision is a change of function made in the metal layers on the base layout or on the revision before it. Its files stand in a folder of its own, eco/REVISION:

- ``rtl.patch`` holds the revision's RTL and bench changes. Make copies rtl/, tb/ and tests/unit/ (or the copy of the revision before) to build/source/REVISION, applies the patch with ``patch -p1 --fuzz=0`` and writes the copy's own design description beside it. A hunk that does not apply exactly stops the build.
- ``target.py`` writes the target netlist on the netlist of the layout that the revision starts from. It names every base net that it reads or rewires with its driver and a digest of its fan-in cone, and stops if either differs.
- ``release_N.digest`` holds the revision's layout with the wires and vias of every net, once a later revision starts from it (``make ECO_REV=REVISION ECO_RELEASE=N eco-digest-update``).

The ECO stage (flow/eco/) maps each new cell of the target onto a free spare of its kind within reach and cuts the spare's inputs from its group's tie net. It also frees the spares and deletes the nets that the target no longer has. It then routes the touched nets alone, while every other net is held as fixed shapes. No cell is added, removed, resized or moved.

``make eco-chain`` holds the base layout to its digest and then runs the revisions of ``ECO_REVISIONS`` (flow/eco.mk, empty on release 2.0) in order, each in build/camas_mud_REVISION on the layout of the step before. ``make ECO_REV=REVISION eco-step`` runs one step. A step with a committed digest is held to it, so a change to the patch writer or the ECO stage that moves a wire of an earlier release stops the chain at that step. The spare flops that a step puts to use stay outside the scan chains, and each step writes the list of them as the union over every step so far (design review, E4).

Each revision is judged by a sign-off configuration of its own, while signoff/camas_mud.toml judges the base. The revision's configuration reads the design description of its copy and the same locked limits. Its ``[frozen]`` table compares the layout with the one that the revision starts from, and its ``except`` list names exactly the nets of the revision's patch, each with its reason. Its own goals allow no cell to be added, removed, resized or moved. No such configuration exists on release 2.0, and the targets that ran the newest revision's copy in release 1.4 (its synthesis, its hand-off package, its sign-off run in ``make signoff`` and its bench in CI) left with that release's chain, so the first revision adds them again.

Revisions 0x02 and 0x03 took the spares beside ``u_cfg_regs``, which left the free ones there 159.7 to 406.2 um away (run 18). The fabric of release 2.0 keeps release 1.2's lattice, mix and control groups and adds a second cover of that unit (``SPARE_SECOND_COVER`` in flow/settings.mk). Every cell of the unit has two spares of each gate kind within 150 um and two spare flops within 300 um, and ``make check-spare-reach`` holds it to that. On the layout that commit a485ae2 reports, the fabric has 168 groups, 54 of them with a flop, and 2,070 cells with their tie cells (6 groups and 4 flops for the second cover). The unit's 1,437 cells lie within 117.4 to 141.0 um of a second spare of each gate kind and 270.4 um of a second flop.

While no revision is shipped, ``make eco-trial`` runs one of its own on the base layout in BUILD/eco_trial: a first step puts an inverter pair of spares between a register of ``u_cfg_regs`` and its loads, and a second takes the pair out again, which must give back the base netlist. ``make eco-trial-bad``, which ``make signoff`` also runs, then gives the patch writer, the ECO stage and the wiring, mask, abstract and digest comparisons a bad input each on these steps, and each must be refused with its own message.

Releases 1.3 and 1.4 were revisions in metal on the layout of release 1.2. Revision 0x02 (ID 0x4D55_4402) made ``IRQ_ENABLE[31]`` a master enable of ``cfg_irq`` that reset to 1, with 16 spares and 37 rerouted nets (run 15). That broke software for 0x01 that writes the reserved bits as 0, so revision 0x03 (ID 0x4D55_4403) made the bit a mask that reads 0 after reset, taking 2 spares, freeing 2, rerouting 11 nets and deleting 2 (run 18). Each changed only li1, mcon, met1 to met4 and the vias between them. They shipped as releases 1.3 and 1.4, which are rebuilt from an export of their commits 283a573 and 30ea48b, since their revision chain, digests and second sign-off configuration left the checkout with release 2.0. Release 2.0 folds both revisions into rtl/, where ``irq_master`` still stores the enable with reset 1, is written with the inverse of ``w_data[31]`` and reads back inverted (design review, E2).

Sizing
------

``MULTIPLIERS`` in ``camas_pkg`` was planned to set most of the area. The first synthesis of the complete RTL, at 12 multipliers, gave 70,846 cells. We then synthesized each allowed count twice, from clean copies of the tree (the flow's own synthesis step, with only the package changed):

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - cells at 5eda614
     - cells at 6d920a5
     - setup slack estimate at 6d920a5 (ns)
     - burst (cycles, workload run at 6d920a5)
   * - 8
     - 69,099
     - 68,146
     - 0.261
     - 4,323
   * - 10
     - 69,212
     - 70,466
     - 0.148
     - 3,265
   * - 12
     - 71,677
     - 76,250
     - 0.038
     - 3,265
   * - 16
     - 72,685
     - 79,314
     - 0.034
     - 3,265

At 5eda614 the adder tree of the multiplier array was one stage and missed the clock by about 8 ns, so synthesis relaxed the whole block and its counts are those of slow adders. From 6d920a5 on the tree has two stages and every count meets the clock. The counts are close to twice the 37,000 of the first estimate. Most of the area is the LDL' solver and its storage (about 20,000 cells) and the trellis (about 9,300), not the multipliers, so the multiplier count moves the total by only 11,000 cells over its range.

We take the count nearest 37,000 cells among the values whose burst stays within 3,600 cycles. Below 10 the matched filter needs two cycles a symbol and the burst misses the limit. So ``MULTIPLIERS`` is 10, which also brings the count under the 74,000-cell ceiling of the limits.

RTL freeze
----------

The RTL is frozen at commit 175a82f (``MULTIPLIERS`` 10). Later RTL changes need a reason from a report, a review or a failing test, named in their commit. The frozen netlist, synthesized with the kit's rule-breaking cells barred (flow at commit b716b73), gives these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 72,443
   * - standard-cell area, scan flops included
     - 673,918 um2 (608,699 before the scan swap)
   * - macro area
     - 2,088,656 um2
   * - core at 45% starting utilization, 1.3 to 1
     - 2,824.86 x 2,173.28 um
   * - die
     - 2,845.10 x 2,195.04 um

This outline can now stand as a target. It is about 5% larger than the first estimate of 2.7 x 2.1 mm, because the logic is nearly twice the 37,000 cells first estimated (see Sizing).

Release 2.0 takes its outline in the same way from its own synthesis (commit ec107b3, with the clock gates of the power respin), which ``python3 flow/outline.py --measure build/camas_mud/measure.txt`` derives: the core area is the standard cells with their scan flops and the SRAMs over 0.45, the height a whole number of rows and the width of sites at 1.3 to 1. The same script gives release 1.2's outline from its figures above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - cells after synthesis
     - 69,635
   * - standard-cell area, scan flops included
     - 657,447 um2 (591,609 before the scan swap)
   * - macro area
     - 2,088,656 um2
   * - core at 45% starting utilization, 1.3 to 1
     - 2,816.58 x 2,167.84 um (6,123 sites, 797 rows)
   * - die
     - 2,836.82 x 2,189.60 um, 6,211,501 um2 (the limit is 6,246,000 um2)

The bank gates take out more hold multiplexers than the port gates add, so the outline is slightly smaller than release 1.2's, and the met5 straps keep their 82.8 um pitch.
