=============================================
r29 Bench Cases for the Aligner's Cut Mutants
=============================================

The sign-off command's mutant draw of release 1.3 (run r25) left a new
survivor in the aligner, and that of release 2.3 (run r26) two:

.. code-block:: text

   survivor 15 (1.3): fsync_aligner.sv:294: 'rd_word_q[c] == head[c][9:0]' stuck at 1, in the logic of u_aligner.at_cut
   survivor 16 (2.3): the same compare, line 297
   survivor 28 (2.3): fsync_aligner.sv:350: u_aligner.rec_entries_q[115] inverted in 'rec_entries_q[c][e][9:0] == '0',
                      in the logic of u_aligner.empty_cut

1 Where the Mutants Act
=======================

The mutated netlist of the command (``mutated.v`` and ``rtl.json`` of the
mutant check) shows that each mutant changes one cell, not every lane.
Mutants 15 and 16 force the compare of lane 3 at both levels. Mutant 28
inverts bit 1 of the word count of queue entry 2 of lane 6: the flat vector
runs from the top lane down, so bit 115 is ``rec_entries_q[6][2]`` bit 1,
fed by ``g_lane[6].u_writer.rec_entries[39]``. Each was applied by hand to
a scratch copy of the RTL for the runs below.

``at_cut`` matters only for a lane outside the drained set, since the lanes
of the set end their frame through ``ending``. A discarding lane reaches a
cut word within a few cycles of its writing, so the compare decides only
for a known lane that waits at word 0 of frame F while CUT(F, n > 0) heads
its queue. That happens when the lane was in the set of F-1, its buffer
filled during F, and F cannot be released when F-1 ends. With the mutant
the lane ends F at once, F goes out degraded without that carrier, and the
carrier later joins F+1 from F's address.

``empty_cut`` loads ``empty_word_q`` only at ``ending``, so it decides only
for the first lane of a set released in the cycle in which the previous
frame ends, whose next frame begins with a CUT record. With the mutant a
CUT record of count 2 in entry 2 of lane 6 reads as empty: that lane's
first beat goes out empty, its word 0 goes out as word 1, and its later
frames are shifted by one word.

2 Cases
=======

Two scenarios join the ``drain_gaps`` test at each level (in
``tests/cases/release13`` and ``release23``, and one line of
``eco13/tb.patch``), inside the ``backpressure`` run.

- ``drain_lead_cut``: every carrier but the last leads the last by about
  1,560 symbols at L = 64. Ready is low from about cycle 9,000 to 14,620,
  so each leading carrier cuts frame 78 and drops 79 to 81. When the stream
  has caught up with the lagging carrier, the leading lanes wait about 70
  cycles at word 0 of frame 78 with its CUT record at their heads.
- ``drain_cut_first``: only two carriers are enabled (6 and 7, or 4 and 5
  at six carriers). The first fades between two frames, which queues a
  second START record without a CUT, and fades again two words into frame
  21 during a stall, so that its third record (entry 2) is CUT(21, 2).
  Frame 21 is then released in the cycle in which frame 20 ends, with that
  carrier first.

The model's decision margins are 49 to 192 cycles, and every beat and count
is compared with its expected beats.

3 Results
=========

The runs below used the simulator with the bench command line of
``make bench-random``.

.. list-table::
   :header-rows: 1

   * - Run (``backpressure`` with ``drain_gaps``)
     - Release 1.3
     - Release 2.3
   * - Unmutated RTL, seeds 1 and 2
     - BENCH PASS
     - BENCH PASS
   * - Mutant 15 or 16 (lane 3's compare), seeds 1 and 2
     - 21 failures
     - 21 failures
   * - Mutant 28 (lane 6, entry 2, bit 1), seeds 1 and 2
     - not drawn (same mutation on lane 4: 21 failures)
     - 21 failures
   * - Every run of the bench, seed 1
     - pass
     - pass

.. code-block:: text

   16: BENCH FAIL drain_gaps: model window 0 beat 4608 (frame 78): seen 06fd5c4c04e, expected 02fd5c4c04e
   28: BENCH FAIL drain_gaps: frame 21 carrier -1 word 1: beat after a cut is b4a3c615 keep 1111, not empty
       BENCH FAIL drain_gaps: model window 0 beat 252 (frame 21): seen 02000000000, expected 02fb4a3c615

The sign-off command's function group then ran on the committed patches
(``signoff run CONFIG --only function -j 4``, with release 1.3's and 2.3's
configurations):

.. code-block:: text

   trofa_fsync-eco13
   PASS  coverage     3 of 3 items passed, 1066 s
   PASS  bench        17 of 17 items passed, 1294 s
   PASS  gatesim      24 of 24 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1503 s      (all: 26 of 30 caught, control: 19 of 20)
   trofa_fsync8-eco23
   PASS  coverage     3 of 3 items passed, 1633 s
   PASS  bench        17 of 17 items passed, 1666 s
   PASS  gatesim      24 of 24 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 2102 s      (all: 26 of 30 caught, control: 19 of 20)
         note: nothing fails under the pending row trofa_fsync8*:mutants:all in signoff 1.6d: remove the row if its fault is mended

Mutants 15 and 16 and 28 are now caught by ``backpressure,drain_gaps``.
The four survivors of each draw are the older ones that change no port
(the ``lock_count`` mutants, the reset pin of the ``cfg_req``
synchronizer's second stage and ``B_MEN`` of lane 0's idle read port). Every
gap figure is 0 on the RTL and on both netlists, and the largest latency
of any run is 32 cycles. The pending row of the mutant bar now names
release 2.2 alone. Run again on release 2.2 with the same command
(``--only mutants``), it gave the same five survivors and proved none
equivalent.


4 On Release 1.2's RTL
======================

The two scenarios were also run on releases 1.2 and 2.2's RTL and model
with the new bench (``eco13/tb.patch`` alone on their sources). Every beat
and count equals the model's, and both idle between stored frames, as the
eight earlier scenarios do:

.. code-block:: text

   drain_gaps: drain_lead_cut: 5 idle cycles after frame 37, before frame 38, which was due from cycle 292372 (cycle 297390)
   FIGURE drain_lead_cut_gap_cycles 5
   FIGURE drain_cut_first_gap_cycles 6
   FIGURE drain_gap_cycles 8
   BENCH FAIL backpressure,drain_gaps: 255 errors          (release 1.2; 292 on release 2.2, same figures)

5 Weak Points
=============

- The compare fault on the lagging carrier (lane 5 at six carriers, lane 7
  at eight) is not caught, since that carrier lags in ``drain_lead_cut``.
  The drawn mutants sit on lane 3.
- Of ``empty_cut`` faults, only a count of 2 read as empty in the first lane
  of a restarted set is tested. A real count of 0 (a frame cut by the
  timeout in its first word) changes only timing: one cycle ahead of an
  empty beat, which the gap check does not judge.
