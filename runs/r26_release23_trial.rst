===================================================================
r26 Trial of Release 2.3 of trofa_fsync8 in Release 2.2's Floorplan
===================================================================

Release 2.3 is not released. It changes the aligner so that frames drain back to back
(architecture section 16). The new registers need new cells, bank gates and
tree sinks, so 2.3 is a new layout of ``trofa_fsync8`` rather than an ECO on
release 2.2's routed database. Release 2.2's core (2,324.64 x 1,549.80 µm,
die 2,344.80 x 1,564.92 µm) is kept with ``CORE_SIZE``, and every other
setting is release 2.1's. ``make fsync8-eco23-layout`` runs the level's flow
into ``build/fsync8/eco23/flow`` with four threads, about 2 minutes from
synthesis to GDS.

Two layouts were built. The first ran on a scratch copy of the RTL before
the aligner was trimmed, because ``make fsync8-eco23-sources`` then stopped
at the bench patch. The second, recorded here, ran from the make targets on
the final patches: ``next_fn_q`` is gone and ``end_ptr_q`` has 9 bits, so
the aligner gains 105 flops (``end_ptr_q`` 72 on 16 bank gates,
``next_ptr_q`` 24, ``next_valid_q`` 8, ``set_new_q`` 1) where the first
trial had 169. ``make fsync8-eco23-sources`` now builds
``build/fsync8/eco23/src`` without a fault. The first trial rebuilt in a
scratch folder from its saved RTL gives its tree again to the picosecond,
so the flow is repeatable with four threads.

Floorplan Kept
--------------

``make fsync8-eco23-floorplan-match`` compares the floorplan and the final
layout with release 2.2's final DEF. Both give:

.. code-block:: text

   outline         677 in the reference    677 in the layout      0 differ
   pin             221 in the reference    221 in the layout      0 differ
   macro             8 in the reference      8 in the layout      0 differ
   clock root       11 in the reference     11 in the layout      0 differ
   spare           700 in the reference    700 in the layout      0 differ
   FLOORPLAN MATCH PASS

Its self-test (``car_valid[3]`` moved by 0.42 µm) fails on that pin alone.

The starting utilization is still over the rule of specification section
17.4, by 0.01 points, because the core stays while the cells grow:

.. code-block:: text

   utilization of the floorplan DEF    54.02 %  (information)
   utilization with scan flops         53.76 %  (limit 52 to 54 %)
   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

``check-utilization`` passes, and ``check-floorplan`` and the CI flow check
on the globally placed design fail on this line alone. The CI flow check
stops there, so the equivalence of the placed netlist was run on its own
(the level's ``equivalence-placed`` step), and the equivalence checker found
it equal to the RTL.

Placement
---------

At global placement (ideal clocks, placement parasitics, before any
sizing) overflow ended at 0.0966 (release 2.1: 0.097) and the design at 55%
utilization. The worst aligner path was the read-steering loop itself:

.. code-block:: text

   -0.539  u_aligner/rd_ptr_q[1][3] -> u_aligner/rd_ptr_q[1][3]
           Q drives 0.202 pF at 1.27 ns slew, then g_lane[1].u_writer/_0675_
           (sg13g2_inv_1, shared by the write stage's occupancy compare)
           drives 0.208 pF back into the aligner

The first trial had the same shared size-1 inverter at -0.124 ns. The
design repair after global placement breaks no slew or load limit there,
so the path stood at -0.544 ns after detailed placement:

.. code-block:: text

   clock          wns_ns     tns_ns    failing
   clk_core       -0.544    -21.633        108
   clk_div2       -0.564     -0.891          3
   clk_div4       -0.772    -30.179        101
   pclk            6.092      0.000          0

The divided-clock figures are the ``u_shadow/frame_len`` paths to the
writers and flywheels of both channels (release 2.1 placed with -1.397 ns
on clk_div4). The repair behind the clock tree fixed all 312 failing
endpoints (worst +0.54 ns setup, +0.10 ns hold at placement estimates), and
global routing ended with setup +0.478 ns, hold +0.100 ns and no overflow.
The lane channels hold 60.1% each on the final layout.

Final Layout
------------

Detailed routing ended with no DRC or antenna marker, and the routed repair
changed nothing:

.. code-block:: text

   mode   corner setup_before  setup_after  hold_before   hold_after
   func   slow         0.5823       0.5823       0.1824       0.1824
   func   fast         2.9886       2.9886       0.0429       0.0429
   shift  slow        17.1608      17.1608       0.1282       0.1282
   shift  fast        18.7937      18.7937       0.0986       0.0986

``signoff run signoff/trofa_fsync8_eco23.toml --only logic,timing -j 4``
(folder ``build/signoff/eco23-lt``) passes size, structure, crossings,
frozen, equiv, rtl, electrical, parasitics, corners, slack, exceptions,
constrained and sdc, and fails clocks:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 184 s
         fail slew/func/typ_1p20V_25C: 172.4 ps (at most 150), u_shadow/frame_len[9]$_DFF_PN0_/CLK; 6 of 7155 pins over
         fail slew/shift/typ_1p20V_25C: 172.4 ps (at most 150), u_shadow/frame_len[9]$_DFF_PN0_/CLK; 6 of 7155 pins over
   figures: synth_cells=31568 period_ns=8.3333 setup_slack_ns=0.57145 hold_slack_ns=0.050042

Setup binds at the SRAM read capture (+0.571 ns, lane 6 to
``capture_data[6][3]``), hold at a lane-2 SRAM write pin at the fast corner
(+0.050 ns). The ``rtl`` check rests 32 of 23,967 compare points on random
cycles (correlator ``hit`` bits), as in earlier levels.

The clock fault is one bank. The gate of ``u_shadow.frame_len[11:6]`` is
moved to the centre of its six flops and drives them through one
``sg13g2_buf_4``, as for every bank. Timing-driven placement put these flops
near the writers and flywheels of both channels, from y = 299 to 1,259 µm,
so the buffer drives 0.14 pF of wire. The span was 591 µm in release 2.1
and 746 µm in the first trial, and no other bank of this layout exceeds
310 µm. A
``sg13g2_buf_8`` there gives 98 ps on the same wiring, and a scratch build
whose clock-tree setup hook takes ``sg13g2_buf_8`` for a bank that spans
more than 800 µm gave at most 100 ps at every register clock pin, with the
routed repair again changing nothing (setup +0.609 ns, hold +0.044 ns at
the flow's extraction), scan_clk skew 0.370 ns and clk_core skew 0.253 ns.
With ``sg13g2_buf_4`` the slew grows with the span (the first trial's
worst, 140.5 ps, on this bank at 746 µm, and 172.4 ps at 971 µm here), so a bound of 650 µm keeps about
20 ps of room and gives this layout the same result as 800 µm. Release
2.1's widest bank spans 591 µm at that stage, so the hook would take the
same path there and leave its layout as it is. The change is to a hook that
release 2.1 shares, so it is not made in this run.

The clock reports with hand-off parasitics, slow corner:

.. code-block:: text

   clk_core      2988    1.738    2.047    1.975    0.309  pass
   clk_div2      1792    1.844    2.040    1.977    0.196  pass
   clk_div4      1872    1.966    2.134    2.059    0.168  pass
   pclk           519    1.023    1.080    1.054    0.056  pass
   scan_clk      7171    2.031    2.427    2.277    0.396  pass     (shift)

Workload Power and scan_clk Skew
--------------------------------

``signoff run ... --only power -j 2`` (folder ``build/signoff/eco23-power``)
gives 25.241 mW at the typical corner, 1.26 mW under the 26.5 mW limit. By
group (``scripts/power_groups.py`` on that folder, with the arrivals of
``build/signoff/eco23-lt``) the flops take 14.579 mW, the clock network
9.074 mW with 8.117 mW in the tree and 0.834 mW in the bank gates, other
logic 1.240 mW and the SRAMs 0.349 mW. Against the first trial the tree
fell by 0.735 mW and the flops by 0.214 mW. Of the new registers only
``end_ptr_q`` has a load enable (``word_zero``), and it is gated in slices
of five and four flops as release 2.1's rule wants. ``next_ptr_q``,
``next_valid_q`` and ``set_new_q`` load on every edge and stay ungated. The
gating patch was therefore not changed.

The scan_clk skew came back to 0.396 ns without a change of settings. Each
branch net below the split point is built as a tree of its own, and
``-max_skew`` bounds the skew within each tree only, so where each tree ends
against the others follows from its own sinks. The branch buffers are
reached within 18 ps of each other in both layouts. In the first trial the
clk_div2 tree reached its bank gates at 1.93 to 1.99 ns and its flops at
2.23 to 2.35 ns (placement estimates), while the clk_core flops ended at
1.80 to 2.04 ns. 1,456 of the 1,792 clk_div2 flops stand behind bank gates,
and that tree was built with 127 buffers over 53,383 µm of wire at seven
levels. In this layout it has 237 buffers over 50,468 µm and reaches its
gates at 1.68 to 1.75 ns and its flops at 1.93 to 2.12 ns, level with
clk_core (1.89 to 2.11 ns).

Before and After
----------------

The table compares the first trial with this layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.1
     - 2.3 first trial
     - 2.3 final patches
   * - Synthesized cells, flops as scan flops
     - 29,252, 7,018
     - 31,438, 7,187
     - 31,568, 7,123
   * - Floorplan DEF utilization (rule 52 to 54%)
     - 53.06%
     - 54.13%
     - 54.01%
   * - Setup, func, slow, 5% OCV
     - +0.595 ns
     - +0.639 ns
     - +0.571 ns
   * - Hold, worst corner and mode
     - +0.059 ns
     - +0.053 ns
     - +0.050 ns
   * - Latest sink, func, slow
     - 2.119 ns
     - 2.250 ns
     - 2.134 ns
   * - clk_core skew, slow
     - 0.282 ns
     - 0.318 ns
     - 0.309 ns
   * - scan_clk latest sink and skew, slow
     - 2.414 ns, 0.320 ns
     - 2.524 ns, 0.583 ns
     - 2.427 ns, 0.396 ns
   * - Worst crossing skew, slow
     - 0.225 ns
     - 0.385 ns
     - 0.198 ns
   * - Worst clock-pin slew, typical (limit 150 ps)
     - 114.2 ps
     - 140.5 ps
     - 172.4 ps
   * - Lane channels, final density
     - 59.9%, 59.7%
     - 60.5%, 60.5%
     - 60.1%, 60.1%
   * - Greatest flop-to-spare distance
     - 360.8 µm
     - 364.2 µm
     - 362.4 µm
   * - Workload power, typical corner
     - 25.02 mW
     - 26.27 mW
     - 25.24 mW

Own Checks
----------

``make fsync8-eco23-checks`` ran every step on this layout. All pass but
``check-floorplan`` (utilization, above): floorplan match and its
self-test, clock reports in both modes at slow and fast, divided-clock
phase (22 reset and 24 shift trials in phase) and crossing skew at three
corners, no TopMetal2, lane channels, utilization with scan flops, spare
distance, four-state reset and divider phase on the final netlist, scan
shift through eight chains of 890 to 891 flops with 24 lockup latches, and
the timing models against the block in both modes (largest difference
4.8 ps) with their self-test.

Function
--------

``signoff run signoff/trofa_fsync8_eco23.toml --only function -j 4``
(folder ``build/signoff/eco23-func``) passes design, bench (17 of 17,
every drain scenario with 0 gap cycles, 1,920 Mb/s, latency 21 cycles on
the workload), coverage and gatesim (24 of 24, synthesized and final
netlists). Mutants stand at 24 of 30 caught (85% needed) and are held open
by the level's pending row, which speaks of release 2.1's and 2.2's five
survivors. Two of this draw's survivors lie in the aligner:

.. code-block:: text

   survivor 16 (all): fsync_aligner.sv:297: 'rd_word_q[c] == head[c][9:0]' stuck at 1, in the logic of u_aligner.at_cut
   survivor 28 (all): fsync_aligner.sv:350: u_aligner.rec_entries_q[115] inverted in 'rec_entries_q[c][e][9:0] == '0', in the logic of u_aligner.empty_cut

The second is in release 2.3's new logic (a CUT record at word 0 of the
next frame). No bench run caught it, and whether it can change a port is
not shown.

Hand-off views
--------------

``make fsync8-eco23-handoff`` builds the 20 views into
``build/fsync8/eco23/handoff``, and its cell check gives ``HANDOFF CELLS
PASS``.
``make fsync8-eco23-handoff-views`` keeps their copy in ``views/``, which
the configuration's ``[[rebuilt]]`` entries compare with a new build.
Neither ``handoff/`` nor ``build/fsync8/handoff`` is written.

Open Items
----------

- Clock-pin slew at the typical corner fails sign-off on the
  ``frame_len[11:6]`` bank (172.4 ps against 150 ps). The bank-buffer
  change above is shown on a scratch build only.
- The floorplan utilization is 0.01 points over specification section
  17.4. Keeping release 2.2's floorplan needs the specification to state
  this exception, or the check to read its target from the release.
- Mutants: 24 of 30 caught, with a survivor in the new ``empty_cut``
  logic that the pending row does not cover.
- Not run: the placement, macros, grid, routing, antenna, IR drop, DRC,
  LVS, rebuilt, levels, goals, faults, record and lock checks of the
  sign-off command.
