=====================
r02 Carrier Count
=====================

The carrier count is set once, after the first synthesis, to the value
within 6 to 8 whose placed cell count is nearest 31,000. Each count was
synthesized at the slow corner from the same RTL, and 7 and 8 were placed.
Flop area is counted with every flop as its scan flop.

.. list-table::
   :header-rows: 1

   * - Carriers
     - Synthesized cells
     - Placed cells
     - Cell area, scan flops (um2)
     - Core (um)
   * - 6
     - 26,382
     - not placed
     - 559,603
     - 2,035.68 x 1,357.02
   * - 7
     - 31,547
     - 35,211
     - 653,215
     - 2,199.84 x 1,466.64
   * - 8
     - 34,503
     - 38,964
     - 731,279
     - 2,341.92 x 1,561.14

At six carriers the core that 53% utilization gives is too small for the
two SRAM columns in its western two thirds, and the floorplan script stops.
Seven carriers come nearest 31,000 placed cells, so ``NUM_CARRIERS`` is 7.
The throughput target is held per carrier, 240 Mb/s, so the block absorbs
1,680 Mb/s. The placed count at seven carriers comes from an RTL a few
hours older than the final one, whose synthesis gave 31,554 cells.
