==================================================
r21 Mutant Proofs of trofa_fsync8 on Release 2.1
==================================================

The mutant draw of the gated ``trofa_fsync8`` (run r19) leaves five
survivors among its 30 mutants over all modules, and one in control logic.
Their numbers in that draw are 5 and 25 (``lock_count``, r15's 4 and 24),
9 (reset pin of ``u_shadow.u_sync_cfg_req.u_stage2``, r15's 8), 14 (lane
0's B_MEN), 92 (the flywheel timeout, r15's 91) and the new 29, which
removes the asynchronous reset of one slice of ``next_start`` in lane 3's
write stage. Every run below used the sources of commit 925ea2b, which are
those of release 2.1.

1 Elaboration on the Gated Sources
==================================

``make fsync8-mutant-proofs`` no longer elaborated its shadow and lane
proofs, because the shadow, correlator and write stage now hold bank gates
(``fsync_icg``) and a ``scan_en`` port:

.. code-block:: text

   [build/fsync8/proofs/cfg_req_reset_proof] DONE (ERROR, rc=16)
   [build/fsync8/proofs/cfg_req_reset_short_reset] DONE (ERROR, rc=16)
   [build/fsync8/proofs/lane_properties_pending] DONE (ERROR, rc=16)
   [build/fsync8/proofs/lane_properties_short_frames] DONE (ERROR, rc=16)
   [build/fsync8/proofs/lane_properties_timeout_hit] DONE (ERROR, rc=16)

The proofs now read ``fsync_icg.sv`` with the latch-and-AND model of the
kit gate (``icg_cell.v``) and tie ``scan_en`` low, so each gate follows its
enable as in mode func. The synchronizer proof thus runs on the gated
shadow. The lane properties use the lane wrapper of run r17
(``lock_pending_lane.sv``), and the former ``lane.sv`` is removed. Task
``pending`` (at most one lock ahead of the write stage) was undecided in
r15 and is dropped, since task ``proof`` of ``lock_pending.sby``
(``make fsync8-lock-count-proof``) proves the same property by induction.

The target now names every task it expects and fails when one has no
result, as well as when one ends otherwise than its file expects. Every
proof file has its own time limit, and the target also stops each proof
file after ``FSYNC8_PROOF_WALL`` (3,600 s). The target was seen to fail on
a task name that no file holds, and on a wall limit of 5 s, which stopped
task ``stale_cover`` without a result.

2 Mutant 29
===========

The sign-off's mutated source ORs the reset of ``next_start[12:6]`` (the
second gated slice, ``g_next_start_gate[1]``, seven flops) with the mutant
select, so that the slice keeps its value through a reset. The proof
``fsync8/proofs/next_start.sby`` makes the same edit with Yosys's mutate
command on the same cell (``$driver$next_start[12:6]``, asynchronous load
held inactive) and compares the write stage with that copy. Both stages
run from the block's own clock and reset unit (``fsync_clkrst`` in mode
func), whose reset pin is free at every step after the first, and the
flywheel of the lane drives their lock inputs. Every other input of the
flywheel and the write stages is free at every step, which includes all
that the packer, correlator, shadow and aligner can drive. Before the
first reset the copy's slice holds any value.

A reset clears the flywheel and the write stage together. From then on
``lock_count`` and ``lock_seen`` are 0 and ``locked`` is low, and the
flywheel raises ``locked`` only together with an increment of
``lock_count``, on a clk_div4 edge. The write stage is idle, so it takes
that lock at the next clk_div2 edge, which comes before the next clk_div4
edge, and loads ``next_start`` and ``next_fn`` from the flywheel. Until
then every frame start needs ``locked``, and a lock that waits for the
write stage masks the frame start, so the old slice changes only
``next_start`` and ``next_fn``. Task ``proof`` proves this by k-induction:
every output and every other register of the two stages agree at every
step, ``next_start`` and ``next_fn`` agree once a lock has been taken since
the last reset, and until then the write stage is idle and the flywheel
holds either no lock or one lock that the next clk_div2 edge takes.

.. code-block:: text

   [build/fsync8/proofs/next_start_free_lock] DONE (FAIL, rc=0)
   [build/fsync8/proofs/next_start_proof] DONE (PASS, rc=0)
   [build/fsync8/proofs/next_start_seen_kept] DONE (FAIL, rc=0)
   [build/fsync8/proofs/next_start_stale_cover] DONE (PASS, rc=0)

The table below gives each task of ``next_start.sby`` (smtbmc with Yices,
one thread each).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Task
     - Check
     - Result
   * - proof
     - Write stage against mutant 29, resets at any time
     - Pass, k-induction at depth 12, 2 s
   * - stale_cover
     - A slice kept over a reset in mid-run differs from the design's
       while the next lock arrives (both slices start equal)
     - Reached at step 71, 26 s
   * - free_lock
     - Lock inputs free, so a frame may start on a lock that
       ``lock_count`` does not show (outputs only)
     - Fails at step 17, as it must
   * - seen_kept
     - The copy also keeps ``lock_seen`` over a reset, so it can miss the
       first lock after it (outputs only)
     - Fails at step 37, as it must

3 All Proofs
============

``make fsync8-mutant-proofs`` took 143 s on four threads, and
``make fsync8-lock-count-proof`` 193 s on the same sources.

.. code-block:: text

   [build/fsync8/proofs/cfg_req_reset_proof] DONE (PASS, rc=0)
   [build/fsync8/proofs/cfg_req_reset_short_reset] DONE (FAIL, rc=0)
   [build/fsync8/proofs/b_men_func] DONE (PASS, rc=0)
   [build/fsync8/proofs/b_men_reads] DONE (FAIL, rc=0)
   [build/fsync8/proofs/b_men_shift] DONE (FAIL, rc=0)
   [build/fsync8/proofs/lane_properties_short_frames] DONE (FAIL, rc=0)
   [build/fsync8/proofs/lane_properties_timeout_hit] DONE (PASS, rc=0)
   ...
   fsync8-mutant-proofs: every proof ended as expected
   fsync8-lock-count-proof: every task ended as expected

The table below gives each survivor before and after this run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Proof
     - Before (release 2.1 sources)
     - After
   * - 9
     - ``cfg_req_reset`` (abc pdr)
     - Error, no elaboration
     - Pass 5 s, short reset fails at step 2
   * - 14
     - ``b_men`` (smtbmc with Z3)
     - Pass, reads and shift fail
     - Unchanged
   * - 92
     - ``lane_properties`` task timeout_hit (abc pdr)
     - Error, no elaboration
     - Pass 5 s, short frames fail at step 41
   * - 5, 25
     - ``lock_pending`` (run r17)
     - Pass
     - Pass, short frames and stuck at 1 fail
   * - 29
     - ``next_start``
     - No proof
     - Pass, free_lock and seen_kept fail

4 What Is Not Proved
====================

Every proof is of the RTL in mode func, with ``scan_en`` and ``scan_mode``
low, and none covers a netlist. The proof of mutant 29 covers one write
stage, which every lane instantiates alike, and ``next_start`` reaches no
other unit. Mutant 9 rests on the minimum reset length that
``shadow_miter.sv`` imposes. The block's reset synchronizer holds
``core_rst_n`` low over at least one clk_core edge, but no task derives
this from its RTL. Mutants 5 and 25 rest on the frame length rule of run
r17, which no task derives from the shadow. The mutant bar of the
sign-off stays missed (25 of 30 caught), because it counts these mutants
as survivors.
