=====================
r02 Carrier Count
=====================

The carrier count is set once, after the first synthesis, to the value
within 6 to 8 whose placed cell count is nearest 31,000. This record holds
the first trial, which chose seven carriers, and the completed trial, which
placed six carriers as well and chose six.

First Trial
-----------

Each count was synthesized flat at the slow corner from the RTL of commit
2e0b3e5, and seven and eight were placed. Flop area is counted with every
flop as its scan flop.

.. list-table::
   :header-rows: 1

   * - Carriers
     - Synthesized cells
     - Placed cells
     - Cell area, scan flops (µm²)
     - Core (µm)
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

Six carriers were not placed, because the floorplan script of that time,
written for two columns of four SRAMs in the western two thirds, stopped on
the smaller core. Seven was chosen from the two placed counts. That left
the count undecided: at about 1.12 placed cells per synthesized cell, six
carriers place at about 29,500 cells, nearer 31,000 than 35,211.

Completed Trial
---------------

The trial counts above are not linear in the carrier count. Seven carriers
add 5,165 cells to six and eight add only 2,956 to seven, so the
six-carrier netlist was suspected of having lost logic. The RTL of the
six-carrier freeze was synthesized again at each count in two ways: flat,
as the first trial was, and with every unit kept whole, so that each cell
carries its unit's name (``make carrier-trial``, which runs
``scripts/module_counts.py``). The kept build is the flow's synthesis from
this run on.

.. list-table::
   :header-rows: 1

   * - Carriers
     - Flat: cells
     - Flat: flops
     - Units kept: cells
     - Units kept: flops
   * - 6
     - 26,736
     - 5,395
     - 26,840
     - 5,395
   * - 7
     - 32,011
     - 6,205
     - 30,936
     - 6,205
   * - 8
     - 34,852
     - 7,018
     - 35,353
     - 7,018

The flop counts step by exactly 810 and 813 per carrier in both builds,
and each lane unit has the same flop count at every carrier count (packer
89, correlator 169, flywheel 64, write stage 222). With units kept, the
cell counts per lane unit are also constant within 1%, as given below,
and the shared units grow by the carrier's share of the aligner and the
register file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 6
     - Cells at 7
     - Cells at 8
     - Per lane
   * - Packer
     - 1,649
     - 1,921
     - 2,196
     - 274 to 275
   * - Correlator
     - 6,584
     - 7,687
     - 8,798
     - 1,097 to 1,100
   * - Flywheel
     - 3,218
     - 3,781
     - 4,308
     - 536 to 540
   * - Write stage
     - 6,454
     - 7,484
     - 8,585
     - 1,069 to 1,076
   * - Aligner
     - 6,628
     - 7,462
     - 8,478
     -
   * - Register file
     - 1,709
     - 1,984
     - 2,275
     -
   * - Shadow, clocks and top level
     - 592
     - 610
     - 705
     -
   * - Total
     - 26,840
     - 30,936
     - 35,353
     -

Kept units step by 4,096 and 4,417 cells per carrier. The flat builds
differ from them by -0.4% at six, +3.5% at seven and -1.4% at eight, which
is the whole of the non-linearity: flat optimization across the units gave
the seven-carrier netlist about 1,075 more gates than its units need. The
six-carrier netlist has lost no logic.

Six carriers were then placed on the floorplan of two SRAM columns of three
(run r06), beside the earlier placed counts at seven and eight.

.. list-table::
   :header-rows: 1

   * - Carriers
     - Synthesized
     - Detailed placement
     - Final
     - Source
   * - 6
     - 26,840
     - 33,294
     - 32,215
     - r06, commit of the six-carrier freeze
   * - 7
     - 31,547
     - 35,211
     - 37,920
     - r02 first trial, r04
   * - 8
     - 34,503
     - 38,964
     - not routed
     - r01

The counts exclude fill cells and the SRAMs and include buffers, clock,
hold and tie cells. Six carriers come nearest 31,000 at every stage, so
``NUM_CARRIERS`` is 6. The throughput target is held per carrier, 240 Mb/s,
so the block absorbs 1,440 Mb/s.
