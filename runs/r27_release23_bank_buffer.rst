=====================================================================
r27 Release 2.3: Bank Buffer by Span, Utilization and Hand-Off Views
=====================================================================

Run r26 left release 2.3 of ``trofa_fsync8`` failing the sign-off clock
check on one bank. The gate of ``u_shadow.frame_len[11:6]`` drives its six
flops through the ``sg13g2_buf_4`` that the clock-tree setup hook puts
beside every bank gate, and timing-driven placement had spread those flops
over 971 µm (half-perimeter of their bounding box at the tree stage):

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 172.4 ps (at most 150), u_shadow/frame_len[9]$_DFF_PN0_/CLK; 6 of 7155 pins over

1 Fix
=====

``flow/cts_setup.tcl`` now measures each bank's span from its flops' places
before it inserts the buffer, and takes ``sg13g2_buf_8`` for a bank that
spans more than 650 µm, else ``sg13g2_buf_4`` as before. The slew grows
with the span (140.5 ps at 746 µm in the first trial of r26, 172.4 ps at
971 µm), so 650 µm keeps about 20 ps of room. The hook prints the count:

.. code-block:: text

   release 1.0   cts_setup: trees on _2108_, _2109_, _2110_, _2111_, 0 bank gates buffered, 0 with sg13g2_buf_8
   release 2.1   cts_setup: trees on _2829_, _2828_, _2830_, _2831_, 538 bank gates buffered, 0 with sg13g2_buf_8
   release 2.3   cts_setup: trees on _2850_, _2851_, _2852_, _2853_, 554 bank gates buffered, 1 with sg13g2_buf_8

Release 2.1's widest banks span 590.6 and 541.7 µm, and release 2.3's
next-widest 303.6 µm. The hook is shared by releases 1.0 and 2.1. Both were
rebuilt in scratch build folders with four threads (the originals ran with
seven), from the floorplan on, and gave their final DEFs bit for bit
(SHA-256 915c332b... and a091a10f...). ``make layout`` and ``make
fsync8-layout`` in the project's build folder gave the same again, with
``make check-release10-def`` and the new ``make check-release21-def``
passing. The latter fails on release 2.2's DEF, as it must.

2 Results
=========

Release 2.3 was rebuilt from the tree stage (``make fsync8-eco23-layout``,
four threads, 3 min). The routed repair changed nothing.

.. code-block:: text

   mode   corner setup_before  setup_after  hold_before   hold_after
   func   slow         0.6090       0.6090       0.1553       0.1553
   func   fast         2.9306       2.9306       0.0435       0.0435
   shift  slow        16.9760      16.9760       0.1227       0.1227
   shift  fast        18.7707      18.7707       0.1051       0.1051

``signoff run signoff/trofa_fsync8_eco23.toml --only logic,timing -j 4``
passed every group, clocks included:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 249 s
   figures: synth_cells=31568 period_ns=8.3333 setup_slack_ns=0.60776 hold_slack_ns=0.050994

Setup binds at the SRAM read capture (lane 2), hold at lane 2's SRAM write
enable at the fast corner. The stronger buffer clocks the ``frame_len``
flops earlier, so the worst crossing skew at the slow corner rose from
0.198 to 0.263 ns (``frame_len[6]`` to a lane-7 flywheel).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - This run
   * - Clock-pin slew, typical (limit 150 ps)
     - 172.4 ps
     - 100.45 ps
   * - Setup, func slow, 5% OCV
     - +0.571 ns
     - +0.608 ns
   * - Hold, worst mode and corner
     - +0.050 ns
     - +0.051 ns
   * - clk_core skew, slow
     - 0.309 ns
     - 0.253 ns
   * - scan_clk latest sink and skew, slow
     - 2.427 ns, 0.396 ns
     - 2.424 ns, 0.370 ns
   * - Worst crossing skew, slow
     - 0.198 ns
     - 0.263 ns
   * - Workload power, typical (limit 26.5 mW)
     - 25.241 mW
     - 25.379 mW
   * - Clock tree power
     - 8.117 mW
     - 8.255 mW
   * - Lane channels
     - 60.1%, 60.1%
     - 60.1%, 60.3%
   * - Greatest flop-to-spare distance
     - 362.4 µm
     - 359.0 µm
   * - Utilization, floorplan DEF (own rule 52 to 54%)
     - 54.01%
     - 54.01%
   * - Utilization, synthesized netlist with scan flops
     - 53.76%
     - 53.76%

``--only power -j 2`` passed at 25.379 mW, and ``--only layout,decks -j 4``
passed placement, macros, grid, routing, antenna, power, IR drop (0.047% on
VDD, 0.031% on VSS), DRC (862 rules, no marker, density not checked) and
LVS in 27.7 minutes.

3 Utilization
=============

``check-floorplan`` sums every component of the floorplan DEF at LEF size,
with flops at the size of ``sg13g2_sdfrbp_1``, and ``check-utilization``
sums the synthesized netlist. The difference, 8,959 µm² or 0.249 points of
the 3,602,727 µm² core, is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (µm²)
     - Points
   * - Spare gates (560) and their tie cells (140)
     - 6,198.0
     - +0.172
   * - Tie cells of the floorplan stage (264 on SRAM pins, 60 on the
       holding register's ``RESET_B``, 16 others)
     - 2,453.1
     - +0.068
   * - Floorplan repair, clock root cells, LEF against Liberty area
     - 405.9
     - +0.012
   * - Six synchronizer flops kept plain
     - -98.0
     - -0.003

The floorplan would have to lose 453.7 µm² to reach 54.00%. Sharing the 60
``RESET_B`` ties eight to a cell gives 54.002%, and removing also the
buffers on constant outputs, which global placement removes anyway, gives
54.0001%. Each is a change of the floorplan stage that releases 1.0 and 2.1
share, for less than 0.01 point, and none was made. The spares, clock root,
outline and pins stay release 2.2's, and ``check-floorplan`` fails on this
line alone:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

4 Hand-Off Release
==================

Release 2.3 is the level's hand-off release. ``fsync8/handoff.mk`` takes its
final layout and clock reports, ``fsync8/layout_checks.mk`` its floorplan
and synthesized netlist, and release 2.2's own checks keep release 2.2's
layout and build their views in a folder of their own. ``make
fsync8-handoff fsync8-handoff-views`` rebuilt the 14 committed views, the
cell check passed on all 20, the models agree with the block within 4.9 ps,
and the configuration's ``rebuilt`` check passed 14 of 14. The insertion
table at the slow corner changed as below.

.. code-block:: text

   domain     release 2.2         release 2.3
   clk_core   1.805 to 2.087 ns   1.749 to 2.003 ns
   clk_div2   1.958 to 2.119      1.824 to 2.032
   clk_div4   1.820 to 1.906      1.956 to 2.119
   pclk       1.029 to 1.109      1.023 to 1.081
   scan_clk   2.094 to 2.414      2.054 to 2.424

``make fsync8-eco23-checks`` (7.4 min) passed the floorplan match on the
floorplan and final layout and its self-test, the clock reports in both
modes at slow and fast, the divided-clock phase (22 reset and 24 shift
trials) and crossing skew at three corners, TopMetal2, lane channels,
utilization of the netlist, spares, four-state reset and divider phase on
the final netlist, scan shift through eight chains of 890 to 891 flops and
the timing models, and failed ``check-floorplan`` as above.

5 Not Run
=========

The function group and the lock, levels, goals, faults and record checks
ran in the release run, not here.
