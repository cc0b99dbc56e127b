==========================================
r18 Trial Trees of the Gated trofa_fsync8
==========================================

Run r18 built the clock tree of the gated netlist of ``trofa_fsync8`` six
times before the list of bank gates was fixed. Each trial ran ``make
fsync8-layout`` in a build folder of its own (eight threads, 1.5 to 3.5
minutes to GDS), with the gated RTL applied as a patch on top of commit
e145aed. Trials 1 to 5 took the floorplan that the flow derives from each
gated netlist with release 2.0's scripts and settings. The gates remove the
hold multiplexers of 3,832 flops, so for the full set that core is 22.56 µm
narrower and 15.12 µm lower than release 2.0's. Trial 6 kept release 2.0's
core exactly (``CORE_SIZE="2347.20 1564.92"``, commit a26e90f). Trial 5 is
the layout of release 2.1: the working tree's ``make fsync8-layout`` at
commit a3cd12b gave the same final DEF (SHA-256 a091a10f...). The table
below gives the trials.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Trial
     - Netlist and tree
     - Result
   * - 1
     - write stages only, 168 gates driving their flops
     - global route stopped at 47 tracks of overflow (setup +0.298 ns)
   * - 2
     - all 538 gates driving their flops
     - largest clock slew at a register 0.956 ns at the slow corner
   * - 3
     - the tree builder also builds a tree below each gate
     - slews about 40 ps, but 0.76 to 0.93 ns between the flops of a domain
   * - 4
     - a buffer at the centre of each gate's flops
     - sign-off clocks and slack pass, fanout fails, 0.584 ns of scan skew
   * - 5
     - gate and buffer together at the centre of the flops
     - every check below passes: the layout of release 2.1
   * - 6
     - as trial 5, in release 2.0's core of 2,347.20 x 1,564.92 µm
     - the clock checks pass; starting utilization 51.95%

Trial 1 gated the banks of the write stages alone, the largest group. The
tree placed the gates' clock pins up to 0.46 ns ahead of their branches'
last registers, and global routing kept 47 tracks of overflow at the east
mouths of the channels, where the gates had joined the lanes' cells. The
gate ahead of detailed routing stopped it. Trial 2, with every bank that
the power of run r16 named, routed without overflow at +0.491 ns setup, but
the flops of one gate stood up to 504 by 23 µm apart (``a_din``) and 183 by
559 µm (``u_shadow.frame_len``), where their data logic had placed them:

.. code-block:: text

   [INFO CTS-0901]  Latency 1149.4 - 1271.2 ps, skew 121.8 ps, largest slew at a register 955.9 ps
   [INFO CTS-0901]  Latency 1164.2 - 1342.5 ps, skew 178.4 ps, largest slew at a register 739.5 ps

Trial 3 listed each gate's output among the nets on which the builder
grows trees. The slews fell to about 40 ps, but trees behind gates are not
balanced against the branches above them:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk_core lie 925.3 ps apart
   [WARNING CTS-0928] By the timer the registers of clk_div2 lie 839.7 ps apart

Trial 4 put a ``sg13g2_buf_4`` at the centre of each gate's flops ahead of
the tree, so that the builder counts the time behind gate and buffer and
taps each gate earlier. The sign-off command's clocks and slack checks
passed (+0.594 ns setup, +0.065 ns hold). Its electrical check failed: 18
gate buffers drove nine pins against a fanout limit of eight, because the
stitching script had put a lockup latch on the net of the gated flop ahead
of it. The derivative's own clock check passed, but with little room:

.. code-block:: text

   clk_div2      1792    2.010    2.392    2.192    0.381  pass     (func, slow)
   scan_clk      7066    2.084    2.668    2.345    0.584  pass     (shift, slow)

Trial 5 moves each gate to the centre of its flops beside its buffer, so
the gate drives a short wire into one buffer, and gives each lockup latch
the clock ahead of the gate. The results are below.

Trial 5, the Layout of Release 2.1
----------------------------------

The derivative's clock report (``make fsync8-check-clock``, hand-off
parasitics) passed in both modes at both corners. Its lines at the slow
corner read:

.. code-block:: text

   mode func  corner slow  parasitics trofa_fsync8_slow_1p08V_125C.spef
   clk_core      2883    1.805    2.087    1.997    0.282  pass
   clk_div2      1792    1.958    2.119    2.070    0.160  pass
   clk_div4      1872    1.820    1.906    1.857    0.086  pass
   pclk           519    1.029    1.109    1.083    0.080  pass
   clk_core -> clk_div2     33504    -0.052     0.159  pass
   clk_div2 -> clk_core       800    -0.181     0.011  pass
   clk_core -> clk_div4      7048    -0.225    -0.043  pass
   clk_div4 -> clk_core         8     0.091     0.172  pass
   mode shift  corner slow
   scan_clk      7066    2.094    2.414    2.263    0.320  pass

The sign-off command's clock, slack, electrical and power checks
(``--only clocks,slack,electrical,power``, own output folder) passed, and so
did its structure, crossings, rtl, sdc, constrained and exceptions checks in
a second run:

.. code-block:: text

   PASS  power        5 of 5 items passed, 456 s
   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        42 of 42 items passed, 462 s
   PASS  clocks       13 of 13 items passed, 546 s
   figures: power_mw=25.023 period_ns=8.3333 setup_slack_ns=0.59479 hold_slack_ns=0.058837

The bench passed 17 of 17 items on the gated RTL, and ``make
fsync8-gate-proofs`` proved the five gated units equal to release 2.0's
(32 s). The bank list was fixed on this trial. The table below compares it
with release 2.0 (figures of r14 and of this run).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0
     - Release 2.1, trial 5
   * - Workload power, typical corner
     - 33.08 mW
     - 25.02 mW
   * - Latest clk_core, clk_div2, clk_div4 sink, func, slow
     - 2.135 ns
     - 2.119 ns
   * - clk_core skew, slow
     - 0.543 ns
     - 0.282 ns
   * - scan_clk latest sink, slow
     - 2.433 ns
     - 2.414 ns
   * - Worst crossing skew, slow
     - 0.301 ns
     - 0.225 ns
   * - Setup, func, slow, 5% OCV
     - +0.637 ns
     - +0.595 ns
   * - Hold, worst corner and mode
     - +0.055 ns
     - +0.059 ns

Not checked in this run: DRC, LVS, IR drop, the bench on the netlists, the
mutants and the hand-off views, which the sign-off runs r19 and r20 cover.

Trial 6, Release 2.0's Floorplan
--------------------------------

Trial 6 took the gated netlist through release 2.0's floorplan, with its
outline, pins, regions and clock root unchanged. The tree passed the same
checks as trial 5 (setup +0.564 ns and hold +0.064 ns by the sign-off
command, with its clocks and electrical checks passing):

.. code-block:: text

   mode func  corner slow
   clk_core      2883    1.812    2.062    1.984    0.250  pass
   clk_div2      1792    1.918    2.090    2.048    0.172  pass
   clk_div4      1872    1.995    2.151    2.082    0.156  pass
   pclk           519    1.089    1.137    1.115    0.048  pass
   mode shift  corner slow
   scan_clk      7066    2.088    2.427    2.293    0.339  pass
   crossing skew 0.225 / 0.149 / 0.095 ns (slow / typical / fast)

The starting utilization, however, fell below the specification's rule of
a 3:2 outline at 53%, which the own check holds to 52 to 54%:

.. code-block:: text

   utilization with scan flops         51.95 %  (limit 52 to 54 %)
   UTILIZATION FAIL

Each gated flop lost its hold multiplexer, so the gated design has fewer
cells: 29,252 synthesized cells against 35,675, and 785,833 µm² of cell
area in the final layout against 827,517 µm². Release 2.1 therefore
takes the outline that the floorplan script derives from its netlist, as
for every new layout of the project: die 2,344.80 x 1,564.92 µm
(3.669 mm², within the limits' 3.60 to 3.90 mm²), starting utilization
52.96%. The pins keep their edges, layers and order, the lanes keep their
channels and the split point moves 7.6 µm south. The LEF of release 2.1
gives the new pin places, and TROFA-FSYNC Integration, section 10.2, the
spans.
