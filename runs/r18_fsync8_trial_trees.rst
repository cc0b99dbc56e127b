==========================================
r18 Trial Trees of the Gated trofa_fsync8
==========================================

Run r18 built the clock tree of the gated netlist of ``trofa_fsync8`` in
the floorplan of release 2.0, five times, before the list of bank gates was
fixed. Each trial ran ``make fsync8-layout`` in a build folder of its own
(eight threads, 1.5 to 2 minutes to GDS), with the gated RTL applied as a
patch on top of commit e145aed. The last trial is the layout of release
2.1: the working tree's ``make fsync8-layout`` at commit a3cd12b gave the
same final DEF (SHA-256 a091a10f...). The table below gives the trials.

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
