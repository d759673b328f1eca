Channel estimation
==================

The estimator computes both users' five complex taps from the training
window, their autocorrelation and scaling, the noise exponent, the
matched-filter stream for the trellis, and the re-estimated taps after each
detection pass. All of its multiplications run on one multiplier array
(``u_mac_array``) of ``MULTIPLIERS`` signed 16x16 multipliers. The planned
count is 12 and the RTL accepts 8 to 16. The formulas of the estimate,
autocorrelation, noise, soft shift and matched filter are those of the
specification's data-flow section. This note adds how they map onto the
array and specifies the fixed-point solve of the re-estimation, which only
this unit defines. ``model/estimation.py`` and ``model/ldl.py`` are the
bit-exact reference. Their functions take the 128 words of the burst's
table, samples and taps as (re, im) pairs and decisions as 148 bits (1 for
symbol -1).

Multiplier array
----------------

Each lane registers a 16x8 signed partial product of its two operands in the
first stage and adds the two partial products in the second, since one 16x16
multiplier in sky130hd at the slow corner takes most of a cycle. The lanes
then go into two groups (A and B) chosen per lane. The third stage adds the
products of each group in sets of four lanes, the fourth adds those partial
sums, and the fifth adds each group sum to its accumulator. With the whole
tree in one stage that path missed the clock by 5.9 ns after placement, and
synthesis relaxed the clock of the whole block for it, which left every other
adder a ripple chain. The accumulator loop is one 48-bit adder behind a
multiplexer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``in_valid``
     - 1
     - an issue of operands
   * - ``in_a``, ``in_b``
     - 16 per lane
     - signed operands, zero on unused lanes
   * - ``in_group``
     - 1 per lane
     - lane adds to group B when set
   * - ``in_first``
     - 1
     - accumulators load their init values instead of their old values
   * - ``in_init_a``, ``in_init_b``
     - 48
     - init values
   * - ``in_shift_a``, ``in_shift_b``
     - 1
     - the group sum is shifted left by 15 before it is added
   * - ``in_negate``
     - 1
     - group sums are subtracted
   * - ``in_tag``
     - 12
     - returned with the products and the accumulators
   * - ``product``, ``product_valid``, ``product_tag``
     - 32 per lane
     - lane products, two cycles after the issue
   * - ``acc_a``, ``acc_b``, ``acc_valid``, ``acc_tag``
     - 48
     - accumulators, five cycles after the issue

The accumulators are 48 bits wide and every sum below is exact in them. An
operand wider than 16 bits is split into a signed high part (``x >>> 15``) and
an unsigned low part (``x & 0x7fff``). The high part is issued with the
group shift set and the low part in the next cycle, so the product stays
exact.

Estimator operations
--------------------

The sequencer starts an operation with ``cmd_valid`` and waits for
``cmd_done``. Results stay on their outputs until an operation changes them.
Every read address and select leaves the estimator from a flop. The macro
takes them at the next edge and the store registers its output at the edge
after that, so read data is used three edges after the request flop is set.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``sample_rd_en``, ``sample_rd_index``, ``sample_rd_data``
     - 1, 8, 32
     - port 1 read of the burst's carrier region (``rd0`` of the sample store)
   * - ``coef_rd_en``, ``coef_rd_addr``, ``coef_rd_data``
     - 1, 9, 32
     - coefficient store port 1
   * - ``residual_rd_en``, ``residual_rd_index``, ``residual_rd_data``
     - 1, 8, 32
     - residual store read
   * - ``dec0``, ``dec1``
     - 148 each
     - decisions of the previous pass
   * - ``mf_valid``, ``mf_z``
     - 1, 16
     - matched-filter stream, n = 0 to 147 in order

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - operation
     - changes
   * - 0
     - estimate, autocorrelation, noise, soft shift
     - taps, ss, sigma, soft shift, noise exponent, stronger user
   * - 1
     - matched filter of ``cmd_user`` from ``cmd_source``
     - the ``mf_valid`` stream only
   * - 2
     - re-estimation, then autocorrelation and soft shift
     - taps (unless the solve falls back), ss, sigma, soft shift, fallback

Estimate
~~~~~~~~

We first read the 22 samples ``y[n0]`` to ``y[n0+21]`` into a local buffer and
the two training words 120 and 121. Coefficient reads start 22 cycles after
the first sample read, when the whole window is in the buffer. Each
coefficient word holds two coefficients of one row, and four lanes form their
products with the real and imaginary parts of the two samples at the head of
the buffer (real products in group A, imaginary in group B). The buffer then
turns by two samples, so it needs no read multiplexer and is back in order
after the last row. A row is complete after its 11 words, when both
accumulators are rounded to the tap.

The autocorrelation issues one dot product per user and lag, lag 0 first so
that sigma is known when the other lags leave the array. Lane t pairs tap t
with tap t + lag (real parts on lanes 0 to 4, imaginary on 5 to 9). The
training error of one sample takes one issue per part (ten taps times plus or minus one,
subtracted from the sample, which is the init value) and one issue for its
squares. An error can exceed 16 bits, so its square is formed from the high
part ``eh`` and low part ``el`` as
``el*el + 2^15 * (eh*el + eh*el + (eh*2^10)*(eh*2^5))``, with the low term in
group A and the other three in group B. The noise sum itself is kept in the
estimator, since the array accumulators are reused for every error.

Matched filter
~~~~~~~~~~~~~~

Samples ``d+n`` are read once each into the last five entries of the buffer,
from the sample store or the residual store. At 10 or more multipliers one issue of ten
products gives one output a cycle. Below 10 the real and imaginary halves
are issued in two cycles and the reads are paced to match.

Re-estimation solve
-------------------

Normal equations
~~~~~~~~~~~~~~~~

For rows ``n`` from ``4 + max(d0, d1)`` to ``147 + min(d0, d1)`` (``rows`` of
them, 141 to 144) the decision vector ``x_n`` has the ten symbols
``a_0[n-d0-k]`` and ``a_1[n-d1-k]``. We accumulate ``A = sum x x'`` and
``c = sum x y[n]`` for the real and imaginary parts. One row is processed per
cycle: ``A`` is kept as 45 counts of unequal symbol pairs
(``A_ij = rows - 2 * count``) and ``c`` in 20 accumulators of 24 bits. The
diagonal of ``A`` equals ``rows``. A count is held in the low byte of the
``W`` entry of the same position, which is read for the last time when
``W_ij`` is issued and written only when it returns.

Factorisation
~~~~~~~~~~~~~

We factor ``A = L D L'`` column by column with ``W = L D`` (Crout order), then
solve for both right-hand sides. Every product is exact and every sum is
exact before its single rounding. ``rsr`` and ``sat`` are the specification's
rounding shift and saturation.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - computed as
   * - ``D_j``
     - Q9.7, 16 bits
     - ``sat16(rsr((A_jj << 19) - sum_{k<j} L_jk W_jk, 12))``
   * - ``W_ij``, i > j
     - Q9.7, 16 bits
     - ``sat16(rsr((A_ij << 19) - sum_{k<j} L_ik W_jk, 12))``
   * - ``p_j``, ``r_j``
     - exponent, 15-bit mantissa
     - ``p_j = msb(D_j)``, ``m = D_j << (15 - p_j)``,
       ``r_j = min(floor(2^30 / m), 32767)``
   * - ``L_ij``, i > j
     - Q3.12, 16 bits
     - ``sat16(rsr(W_ij r_j, p_j + 3))``
   * - ``z_j``
     - Q23.4, 28 bits
     - ``sat28(rsr((c_j << 16) - sum_{k<j} L_jk z_k, 12))``
   * - ``u_j``
     - Q23.4, 28 bits
     - ``sat28(rsr(z_j r_j, p_j + 8))``
   * - ``h_i``, from i = 9 down
     - Q23.4, 28 bits
     - ``sat28(rsr((u_i << 12) - sum_{k>i} L_ki h_k, 12))``
   * - tap
     - 16 bits
     - ``sat16(rsr(h_i, 4))``

The ranges follow from ``A`` being a Gram matrix. ``D_j`` lies between the
threshold and ``rows``, and ``|L_ij|`` is at most ``sqrt(rows / D_j)``,
which is below 5.7 above the threshold. ``z`` stays below ``rows * 2^15``
because ``sum z_j^2 / D_j`` is the energy of the samples projected onto the
decision vectors, so it fits 24 integer bits.

Pivot threshold and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pivot is small when ``D_j < (rows << 7) >> 5``, that is below ``rows / 32``.
The solve then stops at once. The pass keeps the previous taps, sets
``fallback`` and goes on with the autocorrelation of the kept taps. A random
payload gives pivots near ``0.93 rows`` and a constant or alternating payload
on one user about ``0.2 rows``, so the threshold leaves a margin of six above
the worst payload that we have seen while keeping ``|L|`` inside Q3.12.

Reciprocal
~~~~~~~~~~

The reciprocal unit normalises ``D_j`` as it starts and then divides ``2^30``
by the mantissa in radix 4, two digits a cycle, so the 16 quotient bits take
4 cycles. Each digit compares the shifted remainder with ``m``, ``2m`` and
``3m`` at once. Only ``m = 2^15`` gives a quotient of ``2^15``, which is
clamped.

Schedule
~~~~~~~~

Lane ``l`` carries term ``k = l`` of a dot product (``k = l + MULTIPLIERS`` in
a second issue when the length exceeds the lane count), and lane ``l`` forms
``L_lj`` when a column is scaled. Only the entries below the diagonal of
``A``, ``W`` and ``L`` are stored. Each column runs as follows:

#. Issue ``D_j`` and the ``W_ij`` below it.
#. When ``D_j`` leaves the array, check it against the threshold and start
   the reciprocal.
#. When ``r_j`` is ready and every ``W_ij`` is stored, issue the scaling of
   column ``j`` (all ``L_ij`` in one issue) and round each lane product.
#. While the scaled column returns, issue the four halves of ``z_j``.
#. Start the next column when its ``L`` entries are stored.

The loop from one pivot to the next is the array latency twice plus the
reciprocal, so the issue count of a column matters only in the first ones.
After the last column ``u`` takes two issues a row (high halves of the real
and imaginary parts on lanes 0 and 1, then the low halves). The back
substitution issues the two halves of the real part of ``h_i`` in group A and
of the imaginary part in group B, each as soon as the same part of
``h_(i+1)`` is stored. A tap is written to the taps output with the
imaginary half of its row, so the taps change only when no pivot was small.

Cycle counts
------------

The unit bench measures every phase from the command to ``cmd_done`` and
keeps the longest over its scenarios. Rows are 144 at equal offsets.

.. list-table::
   :header-rows: 1

   * - phase
     - 8 multipliers
     - 10, 12 or 16 multipliers
   * - estimate (taps only)
     - 142
     - 142
   * - autocorrelation
     - 27
     - 17
   * - noise
     - 123
     - 79
   * - operation 0 in all
     - 294
     - 240
   * - matched filter, 148 outputs
     - 316
     - 164
   * - normal equations
     - 153
     - 153
   * - factorisation
     - 219
     - 205
   * - ``u``
     - 20
     - 20
   * - back substitution
     - 105
     - 83
   * - operation 2 in all
     - 535
     - 489

A synthesis of the estimator alone with the block's settings and a 12.0 ns
clock (registers kept, slow corner, wires estimated from the LEF, ports
timed with no outside delay) gave 48,929 cells, 6,549 of them flip-flops,
and meets 12.0 ns by the layout estimate with 0.07 ns to spare. The array
alone is 13,125 cells. With the tree in one stage the same run missed the
clock by 7.7 ns with 47,434 cells. Keeping the pair counts in ``W`` saved 360
flip-flops and 1,027 cells of the solver. A trial with a constant shift in
place of ``p_j + 3`` showed that the rounding of the scaled column, one
shifter per lane, costs about 2,650 cells. These figures are from synthesis
only.

Study
-----

We ran ``python3 model/ldl.py`` (seed 1) on the normal equations of 10^6
random bursts with random decisions of both users, random offsets, random
channels of 1 to 10 dB below full scale and noise of 20 to 70 dB relative to
one LSB. Its fixed-point taps were compared with a floating-point solve of
the same equations. It also checks that its batch form equals the scalar
reference on 200 bursts.

.. list-table::
   :header-rows: 1

   * - bursts
     - result
   * - 10^6 random
     - no fallback, worst error 2.70 LSB, 84% of bursts below 1 LSB
   * - constant payload on user 0
     - smallest pivot 0.178 rows, error 1.60 LSB
   * - alternating payload on user 0
     - smallest pivot 0.230 rows, error 1.23 LSB
   * - user 1 equal to user 0 at the same offset
     - fallback

The error comes mostly from the 12 fraction bits of ``L``, which give about
one part in 10^4 of a tap. The worst draw, the two payload cases and the
singular one are kept in ``tests/cases/ldl_*`` with their expected taps.

Unit bench
----------

``python3 tests/unit/estimation/run.py`` writes vectors from
``model/estimation.py`` and runs ``tests/unit/estimation/estimator_tb.sv``
in Verilator at 8, 10, 12 and 16 multipliers. Behavioural stand-ins replace
the three stores and keep their read timing (the macro edge, then the
output register). Each scenario runs operation 0, the matched filter of
user 0 on the samples and of user 1 on the residual, a re-estimation, the
matched filter of user 1 with the new taps and a second re-estimation on
decisions with eight flipped bits. Every tap, ss, soft shift, noise exponent,
stronger user, fallback and matched-filter output is compared with the model,
and the matched filter must give one output a cycle (one every two cycles
below 10 multipliers). Before its first scenario the bench resets the unit
for 16 cycles in the middle of each operation and checks that the taps,
``cmd_done``, ``mf_valid`` and the read enables are cleared and that the
scenario then runs as usual.

.. list-table::
   :header-rows: 1

   * - scenarios
     - what they reach
   * - 4 with tables built from the training sequences
     - realistic taps, unsaturated noise exponent
   * - 1 with random tables and full-scale samples
     - saturated taps and a noise sum above ``2^40``
   * - 1 with samples of at most 3
     - negative sigma and left shifts
   * - the four ``ldl_*`` cases
     - the study's worst draw, both payload cases and the singular fallback

All four multiplier counts pass. With ``--corrupt`` one expected tap bit is
flipped and the bench fails on it, which we ran once to see the check work.
The estimator that used read data one edge early (sample slot j took
``y[n0+j-1]``) fails the bench at every multiplier count, and with only the
solver's reads early it fails from the first re-estimation on.
