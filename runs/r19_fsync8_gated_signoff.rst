=============================================
r19 Sign-off of the Gated trofa_fsync8 Layout
=============================================

Run r19 ran the whole sign-off command on the layout of trial 5 of run r18
in the working tree (``signoff run signoff/trofa_fsync8.toml -j 6``, 57
minutes, commit 46a1de7 with the layout of a3cd12b), after ``make
fsync8-handoff``, ``make fsync8-checks`` and ``make fsync8-path-classes``.
It is the first sign-off of the gated layout, and it decided the one item
that release 2.1 leaves open.

The command passed 29 checks and failed two:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2456 s
   PASS  gatesim      24 of 24 items passed, 3027 s
   PASS  drc          3 of 3 items passed, 3061 s
   FAIL  mutants      1 of 2 items passed, 3238 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   FAIL  record       14 of 19 items passed, 0 s
           fail power_mw: 25.023, recorded as 33.076 (within 0.662)
   figures: ... power_mw=25.023 period_ns=8.3333 setup_slack_ns=0.59479 hold_slack_ns=0.058837

The record check compares the figures with those that release 2.0
recorded, so it fails on every figure that the gates changed (power, cell
area, synthesized cells, endpoints, wire length) until the release run
records the new ones.

The mutant draw of release 2.1 keeps the survivors of release 2.0 and one
more. Mutant 7, a bank gate's test pin held at 0, was set aside, because
it shows only when ``scan_en`` rises. The mutant drawn in its place,
number 29, removes the reset of one slice of ``next_start`` in lane 3's
write stage, and it survives:

.. code-block:: text

   5,all,survived  fsync_flywheel.sv:121: bit 1 ... stuck at 0 in 'end else if (restart) begin' (lock_count)
   9,all,survived  fsync_sync.sv:22: rst_n stuck at 1 at pin RESET_B of u_shadow.u_sync_cfg_req.u_stage2
   14,all,survived fsync_sram.sv:21: g_lane[0].u_sram.b_men stuck at 1 at pin B_MEN
   25,all,survived fsync_flywheel.sv:109: g_lane[2].u_flywheel.lock_count[1] stuck at 0
   29,all,survived fsync_writer.sv:132: g_lane[3].u_writer.next_start is never reset
   92,control,survived fsync_flywheel.sv:124: timeout stuck at 0 ... in the logic of lock_count

A write stage reloads ``next_start`` and ``next_fn`` on every new lock,
and a new lock comes, with the writer idle, before any frame can start:
after a reset ``lock_count`` and ``lock_seen`` are both 0, and the
flywheel's lock raises both ``locked`` and ``lock_count``. So the value
that the mutant leaves in ``next_start`` after a reset in mid-run is
overwritten before it can reach a port. Run r21 later proved this at RTL
for the write stage with the reset free at any time.
The bench and its cases are locked, and no test can catch a mutant that
changes no port, so the bar stays missed and is listed in
``signoff/pending``. The same draw also ran in a trial folder with the
same result.

The own checks of the level passed (``make fsync8-checks``): clock
insertion and skew in both modes at both corners, crossing skew, the
divided-clock phase (46 of 46 trials), utilization 52.96%, channel
density 59.9% and 59.7%, spare distance 360.8 µm, the floorplan and chain
check (eight chains of 877 and 878 flops, 24 lockup latches, 0 faults),
four-state reset on the RTL and the final netlist, scan shift, the timing
models within 4.9 ps, the hand-off cells, the gate proofs and every
self-test.
