======================================
r17 Lock Count Mutants of trofa_fsync8
======================================

Run r15 left two mutants of the eight-carrier level open. Both are edits of
a flywheel's ``lock_count`` in release 2.0 (sign-off report of run r14):

- Mutant 4, lane 5: in the restart multiplexer of ``lock_count``, bit 1 of
  the value taken outside a restart is stuck at 0. The register's bit 1
  loads 0 whenever ``restart`` is low and keeps its value during a restart,
  so it stays 0 from reset on.
- Mutant 24, lane 2: the register's output ``lock_count[1]`` is stuck at 0
  at every reader.

The only readers of ``lock_count`` are the flywheel's own increment and the
lane's write stage, which takes a lock when ``lock_count`` differs from its
copy ``lock_seen``. In both mutants the write stage sees bit 0 alone, so a
mutant differs only where the count runs two locks ahead of the write stage
while it could take a lock. The property of r15 (at most one lock pending)
was undecided after 1,200 s of abc pdr on the whole lane.

Run r17 proves it by k-induction instead, with these invariants to make
it inductive:

- A pending lock lasts only from the clk_div4 edge of the lock to the next
  clk_div2 edge, and the lane is then locked and its writer idle.
- A search never runs while the writer fills a frame that ends after the
  search's first check.
- The writer's payload count matches its place in the frame.
- The packer's word and the correlator's capture trail the symbol count by
  3 to 7 symbols, and symbols stay four clk_core cycles apart.

Two miters then compare the lane with a copy whose flywheel carries the
sign-off's edit, made by Yosys's mutate command on the same cell and pin,
and take the proved invariants as given. They assert that every lane
output and every flywheel and writer register agree, but for bit 1 of the
lock count. The divider starts as the block's does (first clk_div2 edge on
the fourth clk_core edge, first clk_div4 edge on the sixth), and every lane
input is free apart from the symbol spacing and the frame length. A new
length of 64 or more may be applied only while the lane is disabled and
its writer idle, with a restart that a clk_div4 edge samples, as the
configuration shadow applies it.

``make fsync8-lock-count-proof`` (files ``fsync8/proofs/lock_pending.sby``,
``lock_pending_check.sv``, ``lock_pending_lane.sv`` and ``icg_cell.v``)
ran on the sources of commit 46a1de7, which are those of release 2.1.
Their flywheel and packer are those of release 2.0, and their writer and
correlator have bank gates, which follow their enables with ``scan_en``
held low. It took 240 s on four threads.

.. code-block:: text

   [build/fsync8/proofs/lock_pending_miter_24] DONE (PASS, rc=0)
   [build/fsync8/proofs/lock_pending_miter_4] DONE (PASS, rc=0)
   [build/fsync8/proofs/lock_pending_miter_stuck] DONE (FAIL, rc=0)
   [build/fsync8/proofs/lock_pending_proof] DONE (PASS, rc=0)
   [build/fsync8/proofs/lock_pending_short_frames] DONE (FAIL, rc=0)

The table below gives each task.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Task
     - Check
     - Result
   * - proof
     - Invariants of one lane, and that the write stage never tells a new
       lock by ``lock_count[1]`` alone (smtbmc with Yices, depth 24 steps)
     - Pass, k-induction, 239 s
   * - miter_24
     - Lane against mutant 24 (depth 4)
     - Pass, k-induction, 8 s
   * - miter_4
     - Lane against mutant 4 (depth 4)
     - Pass, k-induction, 8 s
   * - short_frames
     - The property of ``proof`` with frame lengths from 4, where a frame
       outlasts a search (abc bmc3)
     - Fails at step 301, as it must
   * - miter_stuck
     - Lane against ``lock_count[1]`` stuck at 1
     - Fails at step 2, as it must

The proof, short_frames and both miters also ran once outside the target
on release 2.0's sources of run r14, from a copy of the files without the
``scan_en`` connections and the gate model. The proof passed in 230 s,
the miters in 6 s each, and short_frames failed at step 301. The target
was seen to fail on a task without a result
(``LOCK_PENDING_TASKS=proof_without_file``).

Mutants 4 and 24 are therefore proved invisible at the lane's outputs in
mode func, and ``lock_count`` reaches nothing else in the top. The proof
rests on the frame length rule of the configuration shadow, which the
harness imposes and no task derives from the shadow's RTL. The proof passed
with Yices, and its sums are 13 bits wide. The same task with Z3 passed the
base case but was stopped undecided after 20 minutes of induction.
Undecided attempts before this one were abc pdr on a draft of the miter
(stopped after 900 s) and a short-frame miter that had to fail (abc bmc3,
no answer within 1,800 s at depth 192), and neither is kept. The files of
r15 are unchanged, and task ``lane_properties_pending`` is still undecided.
With release 2.1's sources, ``fsync8/proofs/lane.sv`` no longer elaborates,
because its correlator and writer now contain ``fsync_icg`` and it has no
gate model.
