Run 02: multiplier count
========================

Trial syntheses of clean copies of the tree with only ``MULTIPLIERS`` changed, through the flow's synthesis step (2 threads), at commits 5eda614 and 6d920a5. Bursts from the bench's workload run.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - cells at 5eda614
     - cells at 6d920a5
     - slack estimate at 6d920a5 (ns)
     - burst (cycles)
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

The first synthesis of the complete RTL, at 12, gave 70,846 cells; at 5eda614 the array's one-stage adder tree relaxed the clock (run 01), which is why those counts are low and flat.

No count comes near the 37,000-cell estimate. The solver with its storage and the trellis hold most of the logic, and the multiplier count moves the total by 11,000 cells over its range. At 8 the matched filter takes two cycles a symbol, the burst is 4,323 cycles and carrier 6 of the workload is dropped as too late, so 8 misses the 3,600-cycle limit. We chose 10 (commit 175a82f): the nearest to 37,000 of the counts that keep the burst, the same burst as 12, and 70,466 cells, under the 74,000-cell ceiling.

Not done: a placement at 10 multipliers is recorded in the runs table, not here.
