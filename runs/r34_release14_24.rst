================================================
r34 Releases 1.4 and 2.4 as ECOs, Development
================================================

Runs of 2026-12-27 on a fresh machine, from commit 725cfe0 and the working
tree that became the release commit: every earlier release rebuilt, the
all-layer ECOs of releases 1.4 and 2.4, the sign-off command's groups on
both, every own check, the hand-off views and the mutant row of release
2.2 tried again. The layouts ran with 8 threads, the sign-off groups with
6 or 8.

1 Earlier Releases
==================

``make eco13-layout`` and ``make fsync8-eco23-layout`` on an empty build
folder took 11 and 3 minutes, and ``make fsync8-eco22-layout`` 4 more.
Every final DEF equals the one of run r32:

.. code-block:: text

   915c332b...  build/flow/results/6_final.def           release 1.0
   802f6a71...  build/eco/results/eco_final.def          release 1.1
   3cb4fe96...  build/eco12/results/6_final.def          release 1.2
   f66293fd...  build/eco13/results/eco_final.def        release 1.3
   a091a10f...  build/fsync8/flow/results/6_final.def    release 2.1
   927b51e9...  build/fsync8/eco22/results/6_final.def   release 2.2
   648a2825...  build/fsync8/eco23/flow/results/6_final.def  release 2.3

2 Cone Step
===========

Each level's patched RTL is synthesized as in its start release, and
``flow/functional_patch.py`` finds the smallest patch from the patched
netlist to the routed layout, proved equal to the patched netlist
endpoint by endpoint. Three stops came first, and each was mended in the
flow:

- ``registers missing from the new netlist: ['u_regs/reload_seen']``.
  The mend drops ``reload_seen`` and adds ``ack_seen``, a flop of the same
  cell, clock (pclk) and reset. The script now pairs such registers and
  renames the layout's flop and its output net, so that ``ack_seen``
  keeps the place, clock leaf and chain position of ``reload_seen``. The
  placement step's new-flop code, which serves aligner flops on clk_core,
  is not used.
- ``output prdata[16] changed, which this patch cannot mend``. STATUS bit
  16 is read through a port buffer, whose input now takes the cone.
- With the register renamed in the layout alone, ``update_pending``'s
  endpoint read as a difference that the layout already had, and the edited
  layout differed at that endpoint (10,904 of 65,536 values). The old
  netlist now takes the same renaming.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cone step
     - 1.4 on 1.3
     - 2.4 on 2.3
   * - Synthesized cells (patched RTL)
     - 29,020
     - 31,431
   * - Changed endpoints
     - 3
     - 26
   * - Gates copied, change points
     - 52, 0
     - 133, 0
   * - Dropped register taken over
     - 1
     - 1
   * - Layout gates left without loads
     - 9
     - 64
   * - Search proved equal
     - first search
     - first search

The three endpoints of release 1.4 are ``ack_seen``, ``update_pending``
and ``prdata[16]``. Release 2.4 has those and 23 inputs of lane 3's
flywheel (``lock_count``, ``start_fn``, ``start_seq``). Lane 3's RTL is
unchanged, and the patched synthesis maps those inputs on other registers
whose values equal the old ones on all 65,536 start values ("equal in
value, other support"), so their cones are copied too (65 gates).

3 Placement and Route
=====================

Release 2.4 placed, routed and repaired at the first try. Release 1.4
stopped twice:

- ``functional_place: the patch touches eco_update_ready, which is wired to
  spare_registers_20``. Release 1.2's metal-only change moved the
  unqualified update enable to that net, on the spare gate's first input,
  and release 1.4 changes its loads. ``eco14/layout.mk`` frees the net
  (``ECO_FREED_NETS``).
- With release 1.2's other wiring held as in release 1.3, the route
  stopped with ``[ERROR DRT-0073] No access point for spare_registers_20/A1``:
  the held shapes on the gate's other pins shut the rewired pin in.
  Release 1.4 therefore takes the plain route of release 1.1, and the
  wiring of release 1.2's change is not compared any more.

The routed repair then aimed at release 1.3's setup margin of 0.5 ns and
resized 12 cells and moved 9 on the read-steering loop (setup 0.391 to
0.500 ns in its own extraction, 129 nets rerouted), which the patch does
not reach. At 0.35 it changed nothing: 0 resized, 0 moved, 86 nets
rerouted, and sign-off reads the setup of release 1.3.

.. code-block:: text

   Worst slack in ns, extracted parasitics (setup margin 0.35, hold margin 0.04)    release 1.4
   mode   corner setup_before  setup_after  hold_before   hold_after
   func   slow         0.3912       0.3912       0.1764       0.1764
   func   fast         3.0695       3.0695       0.0629       0.0629

   Worst slack in ns, extracted parasitics (setup margin 0.5, hold margin 0.04)     release 2.4
   func   slow         0.6090       0.6090       0.1553       0.1553
   func   fast         2.9306       2.9306       0.0435       0.0435

Both final netlists were simulated against their patched netlists on four
further seeds and proved equal (``functional_patch check: proved equal to
the patched netlist, endpoint by endpoint``).

4 Sign-off Groups
=================

``signoff run`` with ``--only logic,layout,timing,project`` and with
``--only function`` on each configuration (the decks, drc and lvs, run
only in the release run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trofa_fsync-eco14``
     - ``trofa_fsync8-eco24``
   * - Checks passed
     - 23 and 5; goals waited for the bench figures, record for a release
       run
     - 23 and 5; the same
   * - Setup, func slow / hold, worst
     - +0.453 / +0.045 ns
     - +0.608 / +0.051 ns
   * - Workload power, typical
     - 26.21 mW
     - 25.38 mW
   * - Cells added, removed, resized, moved
     - 37, 10, 0, 0
     - 108, 65, 0, 0
   * - Nets rerouted
     - 96
     - 323
   * - Placed cells
     - 35,486
     - 39,753
   * - Coverage, lines and branches
     - 815/815, 302/302
     - 850/850, 330/330
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Latency, worst run / workload
     - 32 / 21 cycles
     - 32 / 21 cycles

No mutant of either draw lies in the changed logic of the register file.

5 Own Checks
============

``make eco14-checks`` passed, and so did the spare check, the cut probe
and the reload probe of both levels, ``mask-diff-selftest`` and the
random-start benches. ``make fsync8-eco24-checks`` passed every step but
``fsync8-check-floorplan``, which reads release 2.3's floorplan:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

The patched netlist against that core gives 53.74% (release 2.3: 53.76%),
and release 1.4's 53.87% of release 1.0's core. The floorplan match of
release 2.4's final DEF with release 2.2's found 0 differences in outline,
pins, SRAMs, the 11 clock-root cells and the 700 spare cells. Clock,
channel, model and spare figures are those of the README's table.

6 Mutant Row of Release 2.2
===========================

``signoff run signoff/trofa_fsync8_eco22.toml --only lock,design,bench,mutants
-j 3`` (1,082 s) gave 25 of 30 again, 0 others proved equivalent, 2 set
aside, and the same five survivors. The ``tool:`` row stays.

7 Not Run Here
==============

The decks (drc, lvs) and the record of the new configurations run in the
release run. The one-cycle stretch of the update flag is not exercised by
any test (run r33).
