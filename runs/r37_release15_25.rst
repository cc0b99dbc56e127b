=====================================================
r37 Releases 1.5 and 2.5, ECO Layouts and Sign-Off Groups
=====================================================

Runs of 2026-12-28 in the working tree of the release commit: ``make
eco15-layout`` and ``make fsync8-eco25-layout`` (8 threads each), the
hand-off views, the sign-off command on ``signoff/trofa_fsync_eco15.toml``
and ``signoff/trofa_fsync8_eco25.toml`` without ``--record``, every own
check of both levels, and the mutant row of release 2.2 again.

1 Setup of the First Release 1.5 Layout
=======================================

The first mend put the new term inside ``qualify``. Synthesis then rebuilt
the qualify cones of all six lanes, the cone step copied them (192 gates)
and the routed repair ended at +0.185 ns with its setup aim of 0.35 ns and
+0.246 ns with 0.5. The sign-off command read +0.255 ns, under the floor of
+0.3 ns:

.. code-block:: text

   Startpoint: u_shadow/frame_words[8]$_DFFE_PN0P_
   Endpoint: u_aligner/qualify_q[3]$_DFF_PN0_
        0.7081    2.4157 ^ u_shadow/frame_words[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
        1.0399    3.4557 ^ rebuffer2582/X (sg13g2_buf_1)
        1.6500    5.1057 v _2554_/Y (sg13g2_inv_1)
        0.5269    5.6325 v eco_aligner_392/Y (sg13g2_xnor2_1)
        ...
        0.2021    9.0754 v eco_r15_aligner_32/Y (sg13g2_nand3_1)
                                        0.2552   slack (MET)

The copies of the frame-end compare loaded the frame-length net, which a
single-drive buffer and inverter carry. The term now has its own register,
``dropped_q``, read beside ``qualify_q`` in the release, so the qualify
cones stay as they are: the cone step finds 296 changed endpoints behind
two change points and copies 158 gates, the routed repair ends at +0.330
ns with the aim of 0.35, and the sign-off command reads +0.316 ns.

2 Clocks of the First Release 2.5 Layout
========================================

In the first release 2.5 layout the sign-off equivalence check failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 2 of 7157 registers' next states differ from the synthesised netlist: u_aligner.dropped_q[4], u_aligner.moving_q[7]

The placement step had clocked both from bank clock gate branches
(``u_aligner/_00083_``, ``u_aligner/_00067_``, driven by
``clock_bank_buffer`` cells behind bank gates), since it took any clock net
of an aligner register as a leaf. The ECO's own proof cuts the registers
and compares next-state functions, so it did not see the clock. The step
now takes only leaves with no clock gate above them but the core clock gate
(245 of 351 aligner leaves of release 2.4, all 243 of release 1.4). Built
again with the change, releases 1.3, 1.4, 1.5 and 2.4 came out bit for bit
(final DEFs f66293fd, fc841bf2, 513d0116 and abe26675), and release 2.5
took four new leaves for its new flops (final DEF b042083b).

3 Mutants
=========

With the first version of ``staggered_lock``, in which carriers 3 and 5
were the early ones in every start, the draw of release 1.5 kept a
survivor in the new term, and the bar failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
         note: survivor 29 (all): fsync_aligner.sv:343: u_aligner.head_valid[2] stuck at 1 in '~head_valid[c]', in the logic of u_aligner.dropped

The mutant turns the term off in lane 2, which never dropped a frame in
that test. The test now makes every carrier once the early carrier that
drops the frame (run r36), and the mutant is caught in the run
``test=errors,staggered_lock``: 26 of 30 and 19 of 20 in control.

4 Results
=========

The sign-off command without ``--record`` (``/var/cache`` output folders,
8 cores), with the bench and mutant groups of release 1.5 run again once
the test had its final cases:

.. code-block:: text

   trofa_fsync-eco15:  30 passed; failed: record; not applicable: levels, faults (mutants 26 of 30, 19 of 20)
   trofa_fsync8-eco25: 31 passed; failed: record; not applicable: levels, faults

``record`` fails until a run with ``--record`` writes the new
configurations' rows into ``runs/signoff.csv``, as the release run does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trofa_fsync-eco15``
     - ``trofa_fsync8-eco25``
   * - Setup, hold (ns)
     - +0.316, +0.045
     - +0.608, +0.051
   * - Workload power, typical
     - 26.38 mW (release 1.4: 26.21)
     - 25.61 mW (release 2.4: 25.38)
   * - Synthesized cells, cell area
     - 29,004, 657,609 µm²
     - 31,667, 822,477 µm²
   * - Placed cells
     - 35,724
     - 40,137
   * - Cells added, removed, resized, moved
     - 244, 6, 20, 8
     - 462, 78, 9, 1
   * - Nets rerouted (frozen check)
     - 1,721
     - 1,158
   * - Latency, workload and worst run
     - 21, 32 cycles
     - 21, 32 cycles
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Goals
     - 14 of 14
     - 15 of 15

The LEFs of both levels are unchanged. The Liberty views, SDC files and
insertion tables were built again from the new layouts and committed, and
the ``rebuilt`` check found them equal to a new build.

5 Own Checks
============

Release 1.5: ``eco15-checks`` passed (clock: clk_core 1.455 to 1.820 ns and
skew 0.365 ns at the slow corner in func, scan_clk up to 2.117 ns in shift;
divided clocks in phase and crossing skew at most 0.181 ns; no TopMetal2
shape; channels 43.0% and 47.5%; utilization 53.91%; four-state reset on
RTL and netlist; scan shift through every chain and its self-test failing
on a broken chain; timing models within 5.1 ps; every self-test), and so
did the spare check (320 gates, 419.1 µm), ``check-release10-def``,
``mask-diff-selftest``, the cut probe, the reload probe and the bench from
12 random start states.

Release 2.5: every step of ``fsync8-eco25-checks`` passed but one, the
floorplan check of release 2.3's floorplan, which release 2.5 keeps:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

The synthesized netlist with scan flops gives 53.83%. The floorplan match
with release 2.2, the clock check (clk_core 1.753 to 2.005 ns, skew 0.252
ns), the divided clocks (crossing skew at most 0.259 ns), channels (60.4%
and 60.5%), the spare check (560 gates, 359.0 µm), timing models (5.0 ps),
the gate proofs against release 1.5 and their self-test,
``fsync8-floorplan-selftest``, ``check-release21-def``, the cut probe and
the reload probe passed.

6 Mutant Row of Release 2.2
===========================

``signoff run signoff/trofa_fsync8_eco22.toml --only mutants`` gave again
25 of 30 caught, with the same five survivors and none proved equivalent,
so its ``tool:`` row stays.
