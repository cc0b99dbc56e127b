=====================================
r03 First Routed Layout, Seven Lanes
=====================================

This run took the seven-carrier RTL from synthesis to GDS with scan
chains, the hand-placed clock root, hold repair in both modes, routing and
fill, flow of commit c9f933e (before the chain order was reversed). Setup
and hold below are the sign-off command's, read with
``--only slack,electrical,clocks`` on the routed layout.

The table gives the figures at each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Note
   * - Placement
     - +0.715
     - before the tree
     - 36,074
     - 692,117
     - 54.1% utilization
   * - Clock tree and repair
     - +0.90
     - +0.10
     -
     -
     - 835 hold buffers, both modes
   * - Global route
     - +0.880
     - +0.100
     - 37,792
     - 713,331
     - overflow 0
   * - Detailed route
     - +0.956
     - +0.054
     - 37,794
     - 713,342
     - 0 router violations, 0 antenna violations

Sign-off's slack in ns, setup over hold, is given below per mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - 0.955 / 0.176
     - 2.450 / 0.110
     - 3.140 / 0.046
   * - shift
     - 17.53 / 0.197
     - 18.46 / 0.104
     - 18.98 / 0.050

Global routing first overflowed by one or two tracks, always in the same
gcell at the south-east corner of lane 6's SRAM, with Metal2 reduced to
0.65, 0.60 and 0.55. The pin column of that SRAM meets the lower channel's
mouth there. Metal2 at 0.50, Metal3 at 0.5 and Metal4 and Metal5 at 0.15
removed it.

At first each SRAM's B_CLK arrived up to 35 ps after the clock of its
capture registers, which the read path can't absorb. Each B_CLK now hangs
two levels higher in the tree and arrives 0.16 to 0.25 ns before
``capture_data``, which is why clk_core's skew is 0.31 ns. The root buffer
drives the 734 um trunk to the split point without a repeater, 0.13 ns
faster than with one. scan_clk reaches the pclk mux through one delay cell,
which took shift-mode skew from 0.85 to 0.17 ns.

The clock report of the project (extracted, slow corner with 5% derate)
read the insertion delays below.

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow (ns)
     - Skew, slow (ns)
     - Fast (ns)
   * - clk_core
     - 1.596 to 1.906
     - 0.310
     - 0.690 to 0.828
   * - clk_div2
     - 1.732 to 1.840
     - 0.108
     - 0.763 to 0.816
   * - clk_div4
     - 1.754 to 1.850
     - 0.096
     - 0.763 to 0.817

A later run of the layout checks on the same layout (``structure``,
``crossings``, ``placement``, ``macros``, ``grid``, ``routing``,
``antenna``, ``equiv``, ``lvs``, ``drc`` and the constraint checks) passed
every group but ``structure`` and ``crossings``. The lockup latches, unread
write-data bits and crossings were not yet listed, and every chain ended on
a pclk register, whose output then reached ``scan_out``, timed on clk_core.
The chains now run pclk, clk_div4, clk_div2 and clk_core, so that each ends
on a clk_core register. DRC took 20 minutes and found nothing; LVS passed.
