Equalizer
=========

The equalizer detects one user of a paired burst at a time. It takes the user's matched-filter output, one symbol a cycle, runs a 16-state trellis over the 148 symbols of the burst, traces the survivors back from the survivor SRAM and produces the user's decisions and, on the final pass, the user's soft values. After the stronger user's traceback, cancel subtracts that user's regenerated signal from the samples and writes the residual, on which the weaker user is then detected.

The units are ``trellis`` (holding ``survivor_store``), ``decision_store``, ``cancel`` and ``residual_store``. All run on ``clk_core`` and take the synchronous reset of the core domain. The reference model is ``model/equalizer.py``, and the RTL matches it bit for bit.

Symbols and states
------------------

Symbol n of the burst is a_n = +1 or -1, carried as the bit b_n (0 for +1, 1 for -1). Symbols 0 to 2 and 145 to 147 are tail symbols and are +1. A symbol outside 0 to 147 is absent and counts as 0 in every sum below.

The state at symbol n holds the last four symbols, s = {b_n-3, b_n-2, b_n-1, b_n}, with b_n in bit 0. The two predecessors of s differ only in the symbol that leaves the state, x = b_n-4, and are s' = (s >> 1) | (x << 3).

Branch metrics
--------------

The matched-filter output zs_n and the channel autocorrelation ss_1 to ss_4 are 16-bit signed values from the estimator. The trellis works in matched-filter form, so the increment of the branch from s' to s is

   lambda(s', s) = a_n (zs_n - ss_1 a_n-1 - ss_2 a_n-2 - ss_3 a_n-3 - ss_4 a_n-4)

where a_n-1 to a_n-4 are the four symbols of s'. The bracket depends on s' alone, so the trellis computes it once for each of the 16 predecessors and registers these 16 values ahead of the add-compare-select stage. Each is at most 5 x 2^15 = 163,840 in magnitude and is kept exact in 20 bits. A state takes the bracket with its own sign a_n, which is fixed for every state, so each add-compare-select unit adds or subtracts without a negation in the loop.

At n = 3 the symbol ``a_-1`` is absent and its ss_4 term should be left out. The trellis keeps the term and takes ``a_-1`` from bit 3 of the predecessor. The two predecessors of every state have equal metrics at that point (both 0 or both -2^20), so each state picks the candidate that gains the magnitude of ss_4, and every metric rises by the same amount. Only the decision bits of word 3 change, and those give ``b_-1``, which traceback never uses. The outputs are therefore those of the exact rule, and the unit bench compares them with the model, which applies it.

Add-compare-select
------------------

For n = 3 to 147 every state s forms two candidates from its predecessors, cand_x = PM_n-1(s'_x) + lambda(s'_x, s). It takes x = 1 when cand_1 - cand_0, read as a signed 24-bit number, is greater than zero, and x = 0 otherwise (ties go to 0). PM_n(s) = cand_x, and x is the decision bit of state s for symbol n.

The two brackets of a state differ only in the ss_4 term, so cand_1 - cand_0 = PM(s'_1) - PM(s'_0) + 2 a_n ss_4. The unit computes this difference straight from the registered path metrics and a constant, in parallel with the two candidate adders, and the result selects the new metric. The loop from a path-metric register back to itself is one three-input adder, one 24-bit carry chain and a 2:1 multiplexer, and it must close in one cycle at the slow corner without help from the clock schedule.

The 16 metrics are the registers ``path_metric`` of ``u_trellis``, and the clock schedule finds them by that name.

Path metrics are 24-bit and wrap modulo 2^24. Only differences of metrics are ever used, and they are read as signed 24-bit numbers, so the wrap is harmless as long as no difference reaches 2^23. The bound is derived as follows.

- With lambda_max = 163,840, any four symbols can be appended to any state, so every state at symbol n can be reached from the best state at n-4. Its metric is then at least the best metric of n-4 less 4 lambda_max, while no metric exceeds the best of n-4 by more than 4 lambda_max. The spread of the 16 metrics is at most 8 lambda_max = 1,310,720.
- During the first four steps the start offset of 2^20 (below) adds to this, so the spread never exceeds 2^20 + 8 lambda_max = 2,359,296.
- Two candidates of one state differ by at most the spread plus 2 lambda_max, which is 2,686,976.

That is less than a third of 2^23 = 8,388,608, so 24-bit metrics compare correctly for every input, whatever the signal level.

The unit uses the sign of cand_0 - cand_1 in place of the test cand_1 - cand_0 > 0. The two differ only when the difference is exactly -2^23, which the bound rules out, and the sign test needs no zero detector in the loop.

Start and end states
--------------------

The leading tail fixes b_0 to b_2 at 0, so before symbol 3 only states 0 and 8 (``b_-1`` either value) are allowed. They start with metric 0 and the other 14 states with -2^20 (0xF00000). This is a penalty rather than an exclusion, so the loop needs no special case.

A traced path never starts from a penalised state. Such a path differs from the path with the same later symbols and b_0 to b_2 at 0 only in nine interference terms (ss_k a_n-k with n-k in 0..2, at n = 3 to 6). Each changes an increment by at most 2^16, so the penalised path gains at most 589,824, which is less than 2^20. It therefore loses every comparison it meets, and the traced b_0 to b_2 are always 0.

The trailing tail fixes b_145 to b_147 at 0 but leaves b_144, the last data symbol, free. Traceback therefore starts from whichever of states 0 and 8 has the better metric. It takes state 8 when PM(8) - PM(0), read as a signed 24-bit number, is greater than zero, and state 0 otherwise. Starting from state 0 alone would force b_144 = 0 and spoil half of all bursts.

Survivor store
--------------

``survivor_store`` holds one 256x32 SRAM (``u_ram``). Word n, for n = 3 to 147, is written by port 0 in the cycle after the add-compare-select stage of symbol n, and read by port 1 during traceback. The words of a detection overwrite those of the previous one.

.. list-table:: Survivor word n
   :header-rows: 1

   * - bits
     - content
   * - [31:16]
     - zs_n, the matched-filter output of symbol n
   * - [15:0]
     - decision bit of state s in bit s

The read data is registered in ``survivor_store`` at the first rising edge after the macro drives it. A word whose address is on the pins before one rising edge is in the read register after the next.

Traceback
---------

Traceback reads one word a cycle, from n = 147 down to 3. With s_147 the chosen end state, each word gives

- b_n = bit 0 of s_n,
- x = decision bit s_n of word n,
- s_n-1 = (s_n >> 1) | (x << 3).

The trellis sends b_n on ``tb_valid``, ``tb_index`` and ``tb_bit``, from n = 147 down to 3 and then 2, 1 and 0 with b = 0.

Soft values
-----------

A soft value is the matched-filter output less the interference of the decided neighbours on both sides:

   soft_n = zs_n - sum over k = 1..4 of ss_k (a_n-k + a_n+k)

It is exact in 20 bits. When word n is in the read register, the state s_n holds a_n-1 to a_n-3, the decision bit gives a_n-4, and a short history register holds a_n+1 to a_n+4, so soft_n follows from values already at hand. Symbols -1 and 148 are absent, as for every other sum.

The soft value is then scaled by the user's soft shift R (from -15 to 31) and saturated:

- R > 0: v = (soft_n + 2^(R-1)) >> R, an arithmetic shift, computed as ((soft_n >> (R-1)) + 1) >> 1,
- R <= 0: v = soft_n << -R,
- then v is clamped to -127..127.

Only data symbols (3 to 60 and 87 to 144) give soft values, and only when the detection was started with ``det_emit``. Value n goes out at position n - 3 for the first half burst and n - 29 for the second (0 to 115), in descending order, three cycles after word n reaches the read register.

Decision store
--------------

``decision_store`` keeps both users' decisions of the current pass in flip-flops, 148 bits each. It is written from the traceback outputs, bit ``tb_index`` of the user given with the detection, and it is read by cancel and by re-estimation. Every detection writes all 148 bits of its user, so the store needs no reset.

Cancel
------

Cancel regenerates the stronger user u from its decisions and taps and subtracts it from the window:

   r[n] = sat16(y[n] - sum over k = 0..4 of h_u,k a_u[n - d_u - k])

for n = 0 to 159, separately for the real and imaginary parts, where d_u is the user's arrival offset and absent symbols count as 0. The regenerated sum needs no multiplier and is exact in 19 bits. The residual sample is written to word n of the residual store with the real part in [31:16], as in the sample store.

Cancel works from n = 159 down to 0 and keeps the five symbols a_u[n - d_u - 4] to a_u[n - d_u] in a shift register, so each step reads one new decision, a_u[n - d_u - 4], from the decision store. Traceback writes the decisions in the same descending order, always ahead of that index, so cancel gives the same residual whether it starts after the traceback or together with it. It may be started in any cycle from the first ``tb_valid`` of the stronger user's traceback onwards. Starting it with the traceback saves 148 cycles a detection pass.

Cancel reads sample n of the window at circular index ``base`` + n (8 bits, wrapping) through read port 1 of the sample store. It takes the strong user's taps, offset and decisions from the buses selected by ``strong_user``, which must stay unchanged until ``done``.

Residual store
--------------

``residual_store`` holds one 512x32 SRAM (``u_ram``). Cancel writes residual sample n to word n (0 to 159) through port 0, and the estimator reads it through port 1. The read data is registered at the first rising edge after the macro drives it. A write and a read of the same word in the same cycle are not allowed, and the sequencer starts the weaker user's matched filter only after ``done``.

Ports
-----

.. list-table:: trellis
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and the core domain's synchronous reset
   * - ``test_mode``
     - in
     - holds the survivor SRAM deselected
   * - ``det_start``
     - in
     - pulse, starts a detection and takes the four values below
   * - ``det_user``
     - in
     - user of the detection
   * - ``det_emit``
     - in
     - send soft values of this detection
   * - ``det_ss[63:0]``
     - in
     - ss_k in [(k-1)*16 +: 16], k = 1..4
   * - ``det_shift[5:0]``
     - in
     - soft shift R, signed
   * - ``mf_valid``, ``mf_z[15:0]``
     - in
     - zs_n for n = 0 to 147 in order, from the cycle after ``det_start``
   * - ``tb_valid``, ``tb_index[7:0]``, ``tb_bit``
     - out
     - decision b_n, n = 147 down to 0
   * - ``soft_valid``, ``soft_user``, ``soft_index[6:0]``, ``soft_value[7:0]``
     - out
     - soft value at position ``soft_index`` (0 to 115) of the user
   * - ``det_done``
     - out
     - pulse, one cycle after the last traceback and soft output

.. list-table:: decision_store
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``clk_core``
   * - ``tb_valid``, ``tb_index[7:0]``, ``tb_bit``
     - in
     - traceback outputs of the trellis
   * - ``user``
     - in
     - user of the running detection
   * - ``dec0[147:0]``, ``dec1[147:0]``
     - out
     - b_m of user 0 and user 1 in bit m

.. list-table:: cancel
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and the core domain's synchronous reset
   * - ``start``
     - in
     - pulse, from the first ``tb_valid`` of the stronger user's traceback or later
   * - ``strong_user``
     - in
     - selects the taps, offset and decisions below
   * - ``base[7:0]``
     - in
     - circular index of sample 0 of the window
   * - ``offset0[1:0]``, ``offset1[1:0]``
     - in
     - arrival offsets d_0 and d_1
   * - ``taps[319:0]``
     - in
     - estimator taps, {re, im} of user u and tap k at [(u*5+k)*32 +: 32]
   * - ``dec0[147:0]``, ``dec1[147:0]``
     - in
     - decision store outputs
   * - ``rd_en``, ``rd_index[7:0]``
     - out
     - sample store read port 1, from flops
   * - ``rd_data[31:0]``
     - in
     - sample read, registered, two cycles after ``rd_en`` is high
   * - ``wr_en``, ``wr_index[7:0]``, ``wr_data[31:0]``
     - out
     - residual store write, from flops
   * - ``done``
     - out
     - pulse, in the cycle after residual sample 0 is written

.. list-table:: residual_store
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and the core domain's synchronous reset
   * - ``test_mode``
     - in
     - holds the SRAM deselected
   * - ``wr_en``, ``wr_index[7:0]``, ``wr_data[31:0]``
     - in
     - write of residual sample ``wr_index``
   * - ``rd_en``, ``rd_index[7:0]``
     - in
     - read request
   * - ``rd_data[31:0]``
     - out
     - read data, registered, two cycles after ``rd_en`` is high

Timing of a detection
---------------------

The table gives the cycles from ``det_start`` as measured in the unit bench, with the matched filter sending one symbol a cycle from the cycle after ``det_start``.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
     - at one symbol every other cycle
   * - first decision (``tb_index`` 147)
     - 155
     - 302
   * - ``det_done``
     - 303
     - 450
   * - cancel ``done``, started with the first decision
     - 320
     - 467
   * - cancel ``done``, started after ``det_done``
     - 468
     - 615

Verification
------------

``tests/unit/equalizer/run.py`` generates vectors from the reference model, builds the unit bench with Verilator and runs it. The bench connects the trellis, decision store, cancel and residual store as the top level does, with the SRAM wrappers on bench models of the two macros (inputs taken at the rising edge, data after the falling edge, junk in between, and an error on a write and read of one word in one cycle). It checks every decision, soft value and residual write, the order of the traceback, the pulse counts, the decision store and a read back of all 160 residual words. With ``--kit-models`` the bench runs on the kit's own macro models instead, and a collision warning from them fails the run.

The hand-picked set holds:

- a clean five-tap channel for each user with the last data bit set and clear (review finding R5), where the model must also show no bit error and a residual within the noise,
- the largest inputs of both signs, so the metrics wrap many times,
- extreme values at random in the first symbols, which favour a penalised start state most,
- all zero inputs, where every comparison is a tie,
- soft shifts of -15, -8, -7, -1, 0, 1, 2, 19, 20, 21 and 31,
- each mode of the matched-filter stream (no gaps, every other cycle, random gaps), cancel started with the first decision and after ``det_done``, a detection restarted half way, and a window that wraps the circular index.

Random sets draw inputs over the whole 16-bit range and mix in channel cases at random levels and noise.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - result
   * - hand-picked set
     - 30
     - all outputs equal to the model
   * - random sets, seeds 1, 2 and 3
     - 3 x 1,000
     - all outputs equal to the model
   * - random sets, seed 5, kit's macro models
     - 400
     - all outputs equal to the model
   * - one expected soft value altered (``--corrupt``)
     - 30
     - fails, 1 error

To see that the bench catches faults, we ran it on copies of the RTL with one change each. Every change failed the run.

.. list-table::
   :header-rows: 1

   * - change
     - errors in the hand-picked set
   * - traceback always starts from state 0
     - 825
   * - end state 8 taken on a tie
     - 2
   * - delta left out of the compare
     - 2,956
   * - cancel window one symbol late
     - 6,770
   * - no rounding of the soft shift
     - 339
   * - symbol -1 taken as present
     - 1
   * - symbol 148 taken as present
     - 2
   * - left shift of 8 not saturated
     - 3
   * - traceback starts one cycle early
     - collision of write and read of word 147 (both macro models)

A trial synthesis of the trellis alone at the slow corner, with a wire-load estimate and no layout, met the 12.0 ns clock. Built for speed, the worst path-metric loop had 5.07 ns of slack. Timing of the placed and routed trellis, gate-level simulation and the survivor read at the real macro timing have not been run yet.

