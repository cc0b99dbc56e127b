=====================================================
r25 Trial of Release 1.3 on the Release-1.2 Layout
=====================================================

Release 1.3 is not released. Run r25 built it (back-to-back frames in the drain) as an
all-layer ECO on release 1.2's routed database, from synthesis of the
patched sources, with ``make eco13-sources`` and ``make eco13-layout
FLOW_THREADS=4`` (which now ends with ``eco13-check-kept``). Release 1.2's database and netlist were taken as they
stood (``-o`` on ``build/eco12/results/6_final.*`` and
``build/eco12/synth/1_synth.v``). A first pass of the same flow had left
three faults: the starting utilization was above the outline's window, the
router had redrawn nets of release 1.2's metal-only change that the patch
never touched, and there was no sign-off configuration.

1 Starting Utilization
======================

The aligner RTL was trimmed since the first pass (about 130 cells fewer
over six carriers). The check of the patched netlist against release 1.0's
floorplan now passes.

.. code-block:: text

   standard cells                        28817        481641.1
   flops counted as sg13g2_sdfrbp_1       5478       +109134.3
   utilization with scan flops         53.82 %  (limit 52 to 54 %)
   UTILIZATION PASS

2 Cone Step
===========

The cone search was proved equal to the patched netlist on its third
attempt. It has fewer new registers than the first pass (79 against 127)
and fewer copied gates (2,842 against 3,072).

.. code-block:: text

   Endpoints changed against the 1.0 layout        375
   New flops                                        79
   Change points                                     4
   Endpoints given their own cone                  347
   Gates copied from the patched netlist          2842
   Layout gates left without loads                1398
   Groups whose change points failed, and which take none:
     r13_aligner[0], r13_aligner[1], r13_aligner[2], r13_aligner[3]

The check of the final netlist (``make eco13-check``) passed on seeds 2
to 5 and proved the final netlist equal to the patched one on seed 6.

3 Wiring of Release 1.2's Metal-Only Change
===========================================

The nets of the metal-only change are the enable net ``u_regs\/_1152_``,
the reset net ``net6468``, the tie net ``spare_registers_tie_net_75`` and
``eco_update_ready`` (the ``cut_net``, ``route`` and ``branch`` lines of
``build/eco12/objects/metal_eco_changes.txt``). In the first pass the
detailed router rewired them although the patch did not touch them. The
routed repair (``flow/eco.tcl``) does the same: with the nets held in the
route step alone, the route kept them, but the repair's detailed route
trimmed the dead-end stubs that release 1.2's cut leaves on
``u_regs\/_1152_`` and on the tie net.

The route and the routed repair now read ``flow/functional_route_setup.tcl``
in place of the global-route settings. Around each call of the detailed
router, it makes the four nets special, copies their shapes into special
wires, which the router treats as fixed, and detaches their own wire, which
is attached again after the call. A first version kept the nets special
from the route into the repair, with the wire attached; the router then
left 48 violations and the placement check failed (blocked Metal1 under 42
cells), so the nets are held only around each detailed route.

``make eco13-check-kept`` compares the held nets' statements in the final
DEF (connections and wiring), and the lines of every spare cell and fixed
cell, with release 1.2's DEF. It passes on the final layout and fails on
the first pass's layout and on a copy with one point moved by one database
unit (``eco13-check-kept-selftest``).

.. code-block:: text

   401 spare cells, 17 fixed cells, 4 held nets
   KEPT LAYOUT PASS build/eco13/results/eco_final.def

The router's wiring check reports seven dead ends on ``u_regs\/_1152_`` and
the tie net, exactly the seven that release 1.2's database shows.

4 Results
=========

The table compares release 1.2 (the figures of release 1.1 from runs r11
and r20, which the metal-only change keeps), the first pass and this run. Slack is from the
sign-off command with extracted parasitics, except the first pass's, which
is from the repair's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First pass
     - This run
   * - Utilization with scan flops
     - 53.04%
     - 54.06%
     - 53.82%
   * - Setup slack, func slow, typical, fast (ns)
     - +0.538, +2.381, +3.079
     - +0.475 (repair)
     - +0.453, +2.377, +3.077
   * - Setup slack, shift slow, typical, fast (ns)
     - +17.206
     - +17.075 (repair)
     - +17.097, +18.142, +18.735
   * - Hold slack, func slow, typical, fast (ns)
     - +0.174, +0.107, +0.045
     - +0.176, -, +0.063 (repair)
     - +0.174, +0.108, +0.045
   * - Hold slack, shift slow, typical, fast (ns)
     - +0.304, +0.152, +0.044
     - +0.297, -, +0.076 (repair)
     - +0.307, +0.158, +0.048
   * - clk_core insertion, skew, func slow (ns)
     - 1.454 to 1.794, 0.340
     - 1.423 to 1.781, 0.358
     - 1.424 to 1.776, 0.352
   * - Cells added, removed, resized, moved
     - none
     - 3,840, 1,484, 32, 16
     - 3,444, 1,398, 55, 22
   * - Nets rerouted (change report, sign-off)
     - none
     - 6,447, -
     - 6,031, 7,423
   * - Cell area (µm²)
     - 629,138
     - -
     - 654,013
   * - Channels, upper and lower
     - 42.8%, 47.4%
     - 42.8%, 47.4%
     - 42.8%, 47.4%
   * - Wiring of the metal-only change
     - -
     - redrawn
     - equal to release 1.2's

The 3,444 added cells are 2,777 copied gates, 79 new registers, 10 new
clk_core leaves and 578 repair cells. The repair on placement parasitics
removed 122 buffers and sized 732 cells. The routed repair (setup margin
0.5 ns) took the slow-corner setup from -0.180 to +0.391 ns in its own
extraction, resizing 85 cells and moving 2. The 22 moved start cells are
those two and 20 that it resized and the legalization shifted, all in the
aligner. The worst setup path at sign-off runs in the read-steering loop
of lane 3.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.45278 ns, u_aligner/rec_rd_ptr_q[3][0]$_DFFE_PN0P_/Q to u_aligner/qualify_q[3]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    0.045445 ns, g_lane[2].u_writer/a_addr[2]$_DFFE_PN0P_/Q to g_lane[2].u_sram/u_macro/A_ADDR[2]
   hold/shift/fast_1p32V_m40C   0.047647 ns, scan_in[7] to u_regs/slip_count[3][11]$_DFFE_PN0P_/SCD

The own clock check (``check-clock`` with the repair's slow and fast
parasitics of the final layout) passed in both modes at both corners.
Every domain is within the insertion cap of 2.7 ns and the skew of 0.6 ns,
and the crossing skew is -0.156 to +0.143 ns at the slow corner.

.. code-block:: text

   domain       sinks   min_ns   max_ns  mean_ns  skew_ns  result   (func, slow)
   clk_core      2353    1.424    1.776    1.689    0.352  pass
   clk_div2      1346    1.628    1.761    1.703    0.133  pass
   clk_div4      1406    1.557    1.627    1.598    0.070  pass
   pclk           411    0.923    0.962    0.945    0.039  pass
   scan_clk      5516    1.721    2.073    1.963    0.352  pass     (shift, slow)

5 Sign-off Configuration
========================

``signoff/trofa_fsync_eco13.toml`` is release 1.2's configuration with
release 1.3's design, synthesized netlist, final DEF and GDS, and a frozen
table on release 1.2's final DEF. Its except list is written by ``make
eco13-frozen-except`` from the change report. With only ports, pins, pin
order and outline kept, the frozen check failed, because every name of the
except list matched no change:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 55 s
         fail listed: 4864 frozen.except names that match no change: ...

Placement and the clock tree are therefore kept as in release 1.1's
configuration. The except list names the 1,398 swept cells, the 22 moved
cells, the 79 new registers and the 10 new leaves. The 2,777 copied gates
and 578 repair cells match no change of a kept kind and are given as counts
in a comment. With that list, ``signoff run signoff/trofa_fsync_eco13.toml
--only logic -j 4`` and ``--only timing -j 4`` gave these lines.

.. code-block:: text

   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  crossings    10 of 10 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  frozen       7 of 7 items passed, 102 s
         note: placement: frozen.except allows 1420 changes
         note: clock_tree: frozen.except allows 89 changes
   PASS  rtl          7 of 7 items passed, 304 s
         note: not a full proof: 24 of 18390 compare points rest on 20000 random cycles
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  corners      12 of 12 items passed, 80 s
   PASS  slack        42 of 42 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  constrained  19 of 19 items passed, 165 s
   PASS  clocks       13 of 13 items passed, 165 s
   PASS  sdc          22 of 22 items passed, 165 s
   figures: setup_slack_ns=0.45278 hold_slack_ns=0.045445 cells_added=3444 cells_removed=1398
            cells_resized=55 cells_moved=22 nets_rerouted=7423

A second run of the whole ECO from the placement step gave a bit-identical
final DEF and netlist (SHA-256 f66293fd... and 9ba98698...).

Release 1.1 was built again in a scratch folder from the placement step
with the changed make include and frozen_except.py, and its final DEF was
bit-identical (SHA-256 802f6a71...). Its except list written again equals
the committed one.

6 Function
==========

``signoff run signoff/trofa_fsync_eco13.toml --only function -j 4`` on
the sources of the release-1.2 release commit with the patches of eco13/
(the bench with ``drain_gaps`` in its own process) gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1294 s
   PASS  bench        17 of 17 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1353 s
   FAIL  mutants      1 of 2 items passed, 1523 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
         note: survivor 15 (all): .../fsync_aligner.sv:294: 'rd_word_q[c] == head[c][9:0]' stuck at 1,
               in the logic of u_aligner.at_cut
   figures: bench_drain_l256_gap_cycles=0 bench_drain_l64_gap_cycles=0 bench_drain_skew_gap_cycles=0
            bench_drain_overrun_gap_cycles=0 bench_drain_overrun_skew_gap_cycles=0
            bench_drain_ahead_gap_cycles=0 bench_drain_join_leave_gap_cycles=0
            bench_drain_resync_gap_cycles=0 bench_drain_gap_cycles=0

Every scenario of ``drain_gaps`` idles no cycle between frames on the RTL
and on both netlists (5 to 8 cycles on release 1.2, run r22). The mutant
draw of the changed aligner has a new survivor in the cut compare of a
lane's read word, beside release 1.2's four, so release 1.3 misses the bar
by one mutant until a bench case reaches it.

7 Not Run
=========

No whole sign-off was run. Not run: the layout checks of the command
(placement, routing, antenna, grid, power, IR, DRC, LVS), the goals (the
configuration has no goals on the size of the change yet) and the hand-off
views, so ``rebuilt`` would compare release 1.2's committed views. Of the
own checks, only utilization, clock, channel density and the kept-wiring
check ran; the divided-clock phase, four-state reset and scan shift
simulations and the TopMetal2 check were not run on this layout.
