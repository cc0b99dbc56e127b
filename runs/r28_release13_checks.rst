=======================================================================
r28 Release 1.3: Own Checks, Hand-Off Views, Goals and Layout Sign-Off
=======================================================================

This run takes release 1.3's routed database of run r25
(``build/eco13/results/eco_final.*``, final DEF SHA-256 f66293fd...) as it
stood and adds what r25 left out: the layout and deck groups of the
sign-off command, the own checks on the 1.3 layout, the hand-off views, the
goals of the configuration and the timing class of the new release logic.
``make eco13-layout`` run again later in the project's build folder, after
the source copies had been rebuilt, gave the same final DEF.

1 Hand-Off Release
==================

``flow/handoff.mk`` takes release 1.3's layout, stem ``eco_final`` and clock
folder ``build/eco13/checks``. Release 1.2's checks and a new ``make
eco12-handoff`` keep release 1.2's layout and write their views to a folder
of their own, and ``make eco12-handoff`` rebuilt release 1.2's 14 committed
views byte for byte except the header line that names the make target.
Each timing view is written in a session of its own, which reads the
standard-cell and SRAM Liberty of that corner alone.

.. code-block:: text

   HANDOFF CELLS PASS (trofa_fsync, 20 views)
   MODEL COMPARISON PASS   largest difference of a model: +5.5 ps (mode shift, slow_1p08V_125C, presetn hold)
   PASS  rebuilt      14 of 14 items passed

The LEF is unchanged, since the outline and pins are kept. The insertion
table changes in clk_core, which has the 79 new flops and 10 new leaves:

.. code-block:: text

   domain     mode    sinks  slow_min  slow_max  fast_min  fast_max
   release 1.2
   clk_core   func     2274     1.454     1.794     0.622     0.780
   scan_clk   shift    5437     1.751     2.091     0.711     0.894
   release 1.3
   clk_core   func     2353     1.455     1.811     0.620     0.801
   scan_clk   shift    5516     1.752     2.108     0.709     0.894

2 Own Checks
============

``make eco13-checks`` runs release 1.1's check set with release 1.3's
synthesized netlist, RTL and design on the 1.3 layout with the hand-off
parasitics (7 min), and all of it passed:

.. code-block:: text

   clk_core      2353    1.455    1.811    1.721    0.356  pass      (func, slow)
   clk_div2      1346    1.654    1.772    1.728    0.118  pass
   clk_div4      1406    1.596    1.664    1.633    0.068  pass
   pclk           411    0.945    0.977    0.965    0.032  pass
   scan_clk      5516    1.752    2.108    1.995    0.356  pass      (shift, slow)
   crossing skew, slow: -0.155 to +0.140 ns; DIVIDER PHASE PASS, DIVIDED CLOCKS PASS
   TM2 CHECK PASS (0 TopMetal2 shapes)
   upper 42.8%, lower 47.4%, CHANNEL DENSITY PASS (limit 70%)
   utilization with scan flops 53.82 % (limit 52 to 54 %), UTILIZATION PASS
   RESET XSTATE PASS (patched RTL and final netlist, 1324 samples, 0 unknown)
   8 chains of 674 to 702, cells on chains 5472 of 5472, SCAN SHIFT PASS
   MODEL COMPARISON PASS, and every self-test
   eco-checks: PASS

``make eco13-check-spares`` passed (16 clusters, 320 gates, 419.1 µm), and
``make eco13-bench-random`` passed every run from 12 random start states.

3 Goals
=======

``signoff/trofa_fsync_eco13.toml`` now holds the setup floor of +0.3 ns at
the slow corner in func and bounds on the size of the change. The bounds
follow release 1.1's derivation from the cone step (2,921 cells added
before repair, 1,398 swept), but they were written after the layout of run
r25, whose figures were known. A run with ``--only
rebuilt,frozen,timing,goals`` judged them:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns pass 0.45278 (at least 0.3)
   cells_added     pass 3444 (2921 to 3621)
   cells_removed   pass 1398 (1398 to 1458)
   cells_resized   pass 55 (at most 100)
   cells_moved     pass 22 (at most 40)
   nets_rerouted   pass 7423 (4729 to 9100)

The locked goals (bench and die area) need the bench and layout figures and
were judged in the release run.

4 New Release Logic Against the Floor
=====================================

The timing class report (``flow/path_classes.tcl``) now has classes for the
registered release compares and for paths from and to the registers of the
prepared release, and each class takes the worst path of every path group
that the timer returns; it had taken the first group's, so that its
clk_core line showed a recovery path. Release 1.3's report at the slow
corner (nominal extraction, no derate):

.. code-block:: text

   release compares             max       0.727  u_aligner/rec_rd_ptr_q[3][0] -> u_aligner/qualify_q[3]
   prepared release, from       max       2.409  u_aligner/end_ptr_q[1][7] -> u_aligner/qualify_q[1]
   prepared release, to         max       1.071  u_shadow/frame_words[1] -> u_aligner/end_ptr_q[1][8]
   release compares             min       0.408  u_aligner/published_q[3] -> u_aligner/moved_q[3]

With the hand-off slow SPEF, propagated clocks and the 5% OCV of the SDC,
the same compare path has +0.452 ns, the sign-off's worst (+0.45278 ns).
At placement it had +0.629 ns. The new registers themselves keep at least
+0.571 ns. So the floor binds on the copied cones of the read-steering loop
ahead of the compares, and nothing of the new logic is below +0.3 ns.

5 Layout and Decks
==================

.. code-block:: text

   signoff run signoff/trofa_fsync_eco13.toml --only layout,decks,power -j 4
   PASS  placement    3 of 3 items passed, 10 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  macros       7 of 7 items passed, 33 s
   PASS  lvs          10 of 10 items passed, 580 s
   PASS  routing      6 of 6 items passed, 638 s
   PASS  power        5 of 5 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1455 s
         note: density was not checked
   figures: die_area_um2=2.8359e+06 core_area_um2=2.7773e+06 cell_area_um2=6.5401e+05 power_mw=26.207

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - Release 1.3
   * - Setup, func slow (ns)
     - +0.538
     - +0.453
   * - Hold, worst (ns)
     - +0.044
     - +0.045
   * - Workload power, typical (mW)
     - 25.63
     - 26.21
   * - clk_core insertion and skew, func slow (ns)
     - 1.454 to 1.794, 0.340
     - 1.455 to 1.811, 0.356
   * - Crossing skew, slow, typical, fast (ns)
     - 0.163, 0.100, 0.067
     - 0.155, 0.100, 0.069
   * - Starting utilization
     - 53.02%
     - 53.82%
   * - Timing models against the block
     - 5.3 ps
     - 5.5 ps

6 Not Run
=========

The function and logic groups ran in r25 and in the release run, not here.
The cone step's report still calls its start release 1.0, since it is an
input of that step and the cones would be found again.
