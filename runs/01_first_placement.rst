Run 01: first placement of the complete RTL
===========================================

Commit 871b9f4, ``MULTIPLIERS`` 12, synthesis and ``make place`` from a clean copy of the tree, slow corner, ideal clocks at 2.7 ns latency.

The first placement of the full design missed setup by far:

.. code-block:: text

   placed after repair    WNS -5.93 ns   TNS -1,899 ns
   synthesis estimate     clock missed by 7.95 ns, whole clock relaxed
   worst path             u_estimator.u_mac_array.group_q2 -> sum_a_q, about 15 ns of logic

The STA of the placed DEF listed failing endpoints in the multiplier array (106), the trellis branch brackets (278), soft values (13), cancel (7), the reciprocal (21) and the estimator (19). The trellis path ``ss -> bracket`` was a ripple chain of sixteen full-adder cells (14 ns).

Diagnosis. The array summed every lane's product and the accumulator in one stage. Synthesis relaxes a whole clock when one path misses it by far, so every adder in the block was mapped for area as a ripple chain. The other failing paths were a consequence, not a cause.

Fix. The adder tree was split into a four-lane partial sum stage and a group sum stage (commit 6d920a5). The estimator and solver act on results by tag, so only their cycle counts moved (a burst from 3,209 to 3,265 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - 871b9f4
     - 6d920a5
   * - synthesis estimate
     - missed by 7.95 ns
     - met, 0.04 ns to spare
   * - placed before repair (WNS, TNS, failing endpoints)
     - -7.47, -8,653, 3,615
     - -0.60, -7.8, 21
   * - placed after repair (WNS, TNS)
     - -5.93, -1,899
     - +0.98, 0
   * - cells, registers
     - 71,677, 10,326
     - 76,250, 10,655

After the split every clk_core unit has at least +0.98 ns at placement, the add-compare-select path metrics +1.17 ns in one cycle. No clock tree, routing or hold repair was run in this record.
