=====================================================
r36 Carriers That Lock a Frame Apart, Before and After
=====================================================

Runs of 2026-12-28 on the patched sources of releases 1.5 and 2.5. The runs
on release 1.4's and 2.4's RTL used a clean clone of the test commit
ffbff67, whose copies hold the bench and model tests alone
(``make eco15-bench``, ``make fsync8-eco25-bench`` and ``make
eco15-model-test`` there). The runs on releases 1.5 and 2.5 used the
working tree of the release commit, with every patch of ``eco15/``.

1 Fault
=======

At L = 4,094 (W = 1,020 words) a frame waits a frame time for its release
while every carrier's SRAM holds 512 words, so a carrier that locks one
frame before the others fills its SRAM with frame n and cuts it. At the
start of frame n+1 a carrier whose SRAM still holds n drops n+1 whole. No
frame has been released, so the candidate follows the newest head to n+1,
and the carriers that hold n discard it. Frame n+1 then waits for the
carrier that dropped it, which counted as having passed n+1 only once it
published n+2, one frame later. By then the others had filled their SRAMs
with n+1 and dropped n+2 whole, so the candidate moved to n+2 and the
roles swapped. This repeats every frame, and every carrier counts one drop
per frame until the 64th drop in succession resynchronizes the block.

The write stage knows that it dropped the frame, and the aligner did not.
The mend gives the aligner that knowledge: the write stage raises
``past_head`` while it is idle past the start of the aligner's head frame,
and a lane whose head frame has nothing stored while ``past_head`` is high
counts as having passed that frame (TROFA-FSYNC Specification, sections
3.4, 4.1 and 4.2). Its term has a register of its own beside
``qualify_q``, since a first version inside ``qualify`` left the routed
ECO of release 1.5 at +0.255 ns of setup, below the +0.3 ns floor (run
r37).

2 Test
======

The bench test ``staggered_lock`` (``eco15/tb.patch``, in the run
``+test=errors,staggered_lock``) starts two carriers one frame time before
the others, in step with them: every stream starts 20 symbols into frame
0, and the late ones are muted for one frame time, so the early carriers
lock at the UW of frame 3 and the others at that of frame 4. One early
carrier (the first below) is in step with the others or one symbol ahead,
and the other a few symbols behind. From frame 6 on, every frame must
carry every carrier without ``m_axis_tuser[1]``, three frames must come
within 12 frame times, and no DROPS count may grow from frame 6 on. Every
carrier is once the first early carrier, so the new term is tried in every
lane. The cases:

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - Case
     - L
     - Early carriers (first, second), symbols
     - Start
   * - 1
     - 4,094
     - 3 in step, 5 two behind
     - After a power-up
   * - 2
     - 4,093
     - 2 in step, 4 four behind
     - New L with every carrier disabled and out of lock
   * - 3
     - 2,066
     - 0 one ahead, 1 three behind
     - The same
   * - 4
     - 3,001
     - 1 in step, 3 five behind
     - The same
   * - 5
     - 4,095
     - 4 one ahead, 0 eight behind
     - The same
   * - 6
     - 2,067
     - 5 in step, 2 three behind
     - The same
   * - 7
     - 2,500
     - N-2 one ahead, N-1 six behind
     - The same (N carriers)
   * - 8
     - 3,500
     - N-1 in step, N-2 four behind
     - The same
   * - 9
     - 4,094
     - Carrier 3 12 symbols ahead of the others
     - Carrier 3 joins while the others are sent, locking at the UW of
       frame 7; frames 9 on are checked

The model test ``test_carriers_locked_a_frame_apart`` (``eco15/model.patch``)
runs the scenarios of cases 1, 3, 4 and 5 with carriers 3 and 5 early on
the reference model.

3 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Release 1.4 / 2.4 RTL
     - 1.5
     - 2.5
   * - ``+test=errors,staggered_lock``, 6 carriers
     - 7 of 9 cases fail
     - 0 of 9 fail
     - (8 carriers)
   * - The same, 8 carriers
     - 8 of 9 cases fail
     - (6 carriers)
     - 0 of 9 fail
   * - Model test, 4 scenarios
     - 3 of 4 fail
     - 0 of 4 fail
     - 0 of 4 fail

On release 1.4 the failing starts end like this one, with no frame of
number 6 or later within 12 frame times and one drop per frame on every
carrier:

.. code-block:: text

   BENCH FAIL staggered_lock: L = 4093, carriers 2 and 4 early, 4 4 symbols behind, 2 0 ahead: 0 of frames 6 to 8 came within 12 frame times of the start (3363081.525 ns, cycle 403537)
   ...
   staggered_lock: 9 cases of carriers that lock a frame apart: 7 failed (cycle 1630387)

Case 1 passes on release 1.4 at six carriers: carriers 3 and 5 publish
frame 4 before the others' lock reaches the aligner, so it is released
with them alone, flagged degraded, and nothing waits. At eight carriers the
same input fails. The bench stops printing after 20 errors, so the failing
cases beyond those in the log are counted by its closing line. Case 9
passes on releases 1.4 and 2.4 as well: the others cut frame 7 while
carrier 3 joins, and frame 8 starts with room.

On releases 1.5 and 2.5 every case passes. In each start the first early
carrier counts two drops (frame 4 cut, frame 5 dropped whole) and the
second one (frame 4 cut), frame 5 is sent without the first, flagged
degraded, and frames 6 on carry every carrier. In case 9 every carrier but
3 counts one drop (frame 7 cut). The other eleven runs of each bench pass
unchanged, and the model, with the same rule, writes again the expected
beats of every committed scenario at both levels (``make_cases.py
--check`` in each patched copy).

A first version of the test made carriers 3 and 5 the early ones in every
start. With it the sign-off command's mutant draw of release 1.5 kept a
survivor in the new term of lane 2 (``head_valid[2]`` stuck at 1 in
``~head_valid[c]``, which turns the term off in that lane), since no lane
but 3 ever dropped a frame there, and caught 25 of 30. The test now makes
every carrier once the one that drops the frame (run r37).

4 Not Covered
=============

The bench reaches nothing inside the design, so it judges the rule by the
frames and counts alone. The join case does not fail on releases 1.4 and
2.4, so it guards the mend without showing the fault. The model test keeps
carriers 3 and 5 as the early ones.
