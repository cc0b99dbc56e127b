=====================================
r06 Six-Carrier Layout and Closure
=====================================

The first layouts at six carriers took the RTL of the six-carrier freeze
through the new floorplan of two SRAM columns of three to GDS, with the ECO
stage, at the flow settings of commits 451d681 to 55a43e0. ``make layout``
runs from synthesis to GDS in about eight minutes on eight threads, and a
second run from a clean build gave a bit-identical final DEF. The timing
tables below are of the layout of commit 7771edc; the port-buffer change
that follows them moved the figures a little, and run r07 gives the final
ones.

Floorplan and Placement
-----------------------

The first global placement had no placement regions. Its registers show
where each unit went (10th to 90th percentile of the x coordinate, in µm).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, x (µm)
     - Intended place
   * - Aligner
     - 828 to 1,403
     - East of the array, x above 1,461
   * - Lane 2 correlator
     - 1,689 to 1,822
     - East column channel, x 726 to 1,461
   * - Lane 3 correlator
     - 1,709 to 1,821
     - East column channel, x 726 to 1,461

The aligner had spread into the east column's channel, and lanes 2 and 3
had been pushed east of the array, so their correlators sat up to 400 µm
from their SRAMs' pins. Timing still met at global route (+0.733 ns setup,
+0.100 ns hold, no overflow), but the placement was not the floorplan's.

Placement regions now hold each lane in its channel beside its SRAM's pins,
with the aligner's read-capture registers of that lane, and the aligner,
shadow and register file east of the array. The layout tool closes a region
to every other cell, so a first try that kept the regions failed detailed
placement, 14,499 sites short for the repair buffers
(``DPL-0036``). The regions now steer global placement only and are
released before repair, the tree and the scan stitching. Synthesis keeps
each unit whole so that every cell carries its unit's name for the
regions. With the regions, global route read +0.518 ns setup and +0.100 ns
hold with no overflow. The 0.2 ns given up on setup is the SRAM read path of
lanes 0 and 2, whose capture registers now stay inside their lane's
channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 2,040.96 x 1,360.80 µm, 2,061.12 x 1,375.92 µm (2.836 mm²)
   * - Utilization at the floorplan, scan flops counted
     - 52.93%
   * - Cells: synthesized, detailed placement, final
     - 26,840, 33,294, 32,215
   * - Channel density, final (upper, lower)
     - 43.7%, 48.0%
   * - Global route overflow, router DRC
     - 0, 0

Timing by Class
---------------

``make path-classes`` gives the worst path of each class in mode func,
estimated at global route and extracted on the final layout. Slack in ns,
setup first and hold second.

.. list-table::
   :header-rows: 1

   * - Class
     - Global route, slow
     - Final, slow
     - Global route, fast
     - Final, fast
   * - SRAM read (B_DOUT to capture)
     - +0.518 / +6.088
     - +0.535 / +6.084
     - +5.266 / +2.138
     - +5.312 / +2.191
   * - SRAM write and address
     - +4.879 / +0.386
     - +4.768 / +0.284
     - +6.788 / +0.111
     - +6.717 / +0.091
   * - Input ports
     - +0.899 / +0.347
     - +1.070 / +0.251
     - +2.922 / +0.116
     - +3.010 / +0.076
   * - Output ports
     - +2.479 / +0.498
     - +2.382 / +0.504
     - +3.271 / +0.186
     - +3.258 / +0.181
   * - clk_core to clk_div2
     - +2.139 / +1.357
     - +2.318 / +1.337
     - +5.705 / +0.459
     - +5.749 / +0.491
   * - clk_div2 to clk_core
     - +1.978 / +0.464
     - +1.777 / +0.415
     - +3.131 / +0.213
     - +3.054 / +0.156
   * - clk_core to clk_div4
     - +2.815 / +1.857
     - +2.915 / +1.861
     - +5.997 / +0.624
     - +6.006 / +0.669
   * - clk_div4 to clk_core
     - +5.442 / +0.950
     - +5.487 / +0.924
     - +6.934 / +0.431
     - +7.009 / +0.363
   * - clk_core registers
     - +2.225 / +0.683
     - +2.457 / +0.649
     - +5.699 / +0.244
     - +5.795 / +0.233
   * - clk_div2 registers
     - +3.360 / +0.210
     - +3.390 / +0.152
     - +3.685 / +0.100
     - +3.697 / +0.074
   * - clk_div4 registers
     - +3.375 / +0.391
     - +3.376 / +0.389
     - +3.678 / +0.132
     - +3.688 / +0.134

No class failed, so no class needed a fix at its cause. The SRAM read binds
setup, as planned: ``g_lane[1].u_sram/u_macro/B_DOUT[3]`` to
``u_aligner/capture_data[1][3]`` at +0.535 ns. The long clk_core paths are
the reset tree behind ``u_rstsync_core/u_stage2`` (recovery, +2.457 ns),
not the read-steering loop. The crossings keep at least 1.8 ns of setup,
and their hold, the case that the plan feared at the fast corner, is
+0.156 ns at the least. Hold binds at the SRAM inputs at the fast corner
(+0.091 ns at ``B_ADDR[1]`` of lane 5, +0.074 ns at ``A_DIN[2]`` of lane 2),
where the flow placed 386 delay cells. Electrical limits had no violation
in the ECO's count, and routing ended with no DRC.

The ECO stage found nothing to repair beyond one cell resized and two nets
rerouted. Its report reads, slack in ns with its own extraction:

.. code-block:: text

   mode   corner setup_before  setup_after  hold_before   hold_after
   func   slow         0.5185       0.5185       0.1792       0.1792
   func   fast         3.0549       3.0549       0.0626       0.0626
   shift  slow        16.9370      16.9370       0.2192       0.2192
   shift  fast        18.7349      18.7349       0.0602       0.0602

Sign-off Trial
--------------

``signoff run --only logic,layout,timing`` on this layout passed all 20
checks that it ran (drc, lvs and the function checks were not run). Its
figures: setup +0.534 ns (func, slow), hold +0.060 ns (func, fast), clock
skew 0.165 ns, placed cells 32,215, power 25.4 mW, IR drop 0.049%. A
timing script that fed the layout tool's extraction straight to its timer
had read hold at an SRAM address pin as -0.333 ns where sign-off read
+0.595 ns. Written out as a SPEF and read back, the same extraction
agreed with sign-off, so ``flow/path_classes.tcl`` and the ECO do that.

Own Checks
----------

``make layout-checks`` on the final layout passed: utilization 52.93%,
insertion 1.48 to 1.73 ns at the slow corner in func (2.03 ns in shift),
skew 0.245 ns in clk_core, crossing skew -0.114 to 0.089 ns, no TopMetal2
shape, channel density 43.7% and 48.0%.

Port Buffers and Congestion
---------------------------

The timing models of the hand-off missed the carrier inputs by up to 88 ps
against the block's own timing. Global placement had left their port
buffers 0.3 to 1.6 mm from the pins, and a model can only lump the wire
between pin and buffer into the pin's capacitance. The port buffers now move
to their pins after global placement, and input buffers become
``sg13g2_buf_8``, which drive the wire to their loads inside the block.

The next global route overflowed, 873 edges after its passes where the
previous layout had ended with none. The first routes of the two layouts
overflowed on 8,508 and 2,816 edges. The clock tree came out differently
too (658 clock buffers and 159 ps of skew in clk_core, against 476 and
69 ps), and a second try with the strong input buffers still ended at 569
edges. The congestion map of that try is summed below by 100 µm squares
(overflow tracks).

.. list-table::
   :header-rows: 1

   * - Place
     - Direction
     - Overflow
   * - East mouth of the upper channel, x 1,300 to 1,500 µm, y 600 to 1,000 µm
     - Horizontal
     - 225
   * - East mouth of the lower channel, x 1,200 to 1,500 µm, y 200 to 500 µm
     - Horizontal
     - 68
   * - Column gap beside the pin edges of rows 2 and 3, x 600 to 800 µm
     - Vertical and horizontal
     - 269

Every wire between the lanes and the aligner passes the channels' east
mouths on Metal3 and Metal5, and Metal3 kept only half its tracks for global
routing (adjustment 0.50), a reserve for pin access that detailed routing,
at 95 s and no violation, did not need. At 0.35 on Metal2 and Metal3 the
overflow fell to 79 edges, all in the column gap: the 60 µm gap left 20 µm
of rows between the halos and the only vertical passage between the two
channels west of the array. A gap of 100 µm, which costs the east region
40 µm of its 590, gave global routing no overflow, with setup +0.699 ns and
hold +0.100 ns. The model comparison then agreed within 3.6 ps at every
port, and channel density read 42.5% and 46.8%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow after global route
     - Setup at global route (ns)
   * - Regions, port buffers where placed, Metal3 at 0.50
     - 0
     - +0.518
   * - Port buffers at their pins
     - 873
     - +0.509
   * - The same with ``sg13g2_buf_8`` input buffers
     - 569
     - +0.520
   * - Metal2 and Metal3 at 0.35
     - 79
     - +0.542
   * - Column gap of 100 µm
     - 0
     - +0.699
