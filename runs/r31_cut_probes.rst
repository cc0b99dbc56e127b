======================================================
r31 Lagging-Carrier Cut Scenario and Probes of the Cut
======================================================

Runs of 2026-12-27 on the sources of releases 1.3 and 2.3 (commits caa6266
to c0194cb): a CI run that the machine's disk stopped, the mutant row of
release 2.2 tried again, a twelfth drain scenario, a probe of the cut-word
compare at every lane, the sign-off command's function group on both
levels, and probes of cuts of zero words that found a difference between
the bench's model and the RTL. Every run used the committed patches; the
probes used scratch copies of the RTL or bench as each section says.

1 CI and the Machine's Disk
===========================

CI of commit 11c57a7 stopped after 365 s in every function group and in
the flow of ``trofa_fsync8``:

.. code-block:: text

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   fatal error: error writing to /tmp/cclVqXtD.s: No space left on device
   ERROR mutants   error run: signoff itself failed (OSError(28, 'No space left on device'))

The machine's disk then held 982 MB free: old clones of earlier release and
CI runs and an old build folder (about 67 GB) were still on it. They were
removed, and ``.ci/run`` then passed in a fresh clone of 11c57a7 with an
empty HOME in 20 min 25 s, beside the mutant run of section 2. Nothing in
the project changed for this.

2 Mutant Row of Release 2.2
===========================

``signoff run signoff/trofa_fsync8_eco22.toml --only mutants -j 6`` (627 s)
gave the result of runs r21 and r29 again: 25 of 30 caught, 0 others proved
equivalent, 2 set aside, and the same five survivors (the two
``lock_count`` mutants, the reset pin of the ``cfg_req`` synchronizer's
second stage, ``B_MEN`` of lane 0's idle read port and the ``next_start``
slice without reset). The row stays in ``signoff/pending``.

3 Scenario drain_lead_cut_rev
=============================

Run r29 listed a weak point: the compare of ``at_cut`` forced true was
caught on lane 3 only, because in ``drain_lead_cut`` the highest carrier
lags and never waits at word 0 of a cut frame. ``drain_lead_cut_rev``
(``tests/cases/release13`` and ``release23``) reverses the roles: carrier 0
lags by 1,577 symbols and carriers 1 to 5 (1 to 7) lead it by 1,557 to
1,577, with the stall of ``drain_lead_cut``. The model's smallest decision
margin is 63 cycles at six carriers and 50 at eight (4,140 and 5,508
beats); the expected beats written by release 1.2's and 2.2's models are
equal to those of releases 1.3 and 2.3.

Run with ``eco13/tb.patch`` alone on the sources of releases 1.2 and 2.2
(the method of run r29), the new scenario idles as the others do:

.. code-block:: text

   FIGURE drain_lead_cut_rev_gap_cycles 5        (release 1.2 and release 2.2)
   FIGURE drain_gap_cycles 8
   BENCH FAIL backpressure,drain_gaps: 284 errors (release 1.2; 326 on release 2.2, every one a gap)

4 The Cut-Word Probe
====================

``make eco13-cut-probe`` and ``make fsync8-eco23-cut-probe`` (the target
``cut-probe`` of ``tools/checks.mk``) run the ``backpressure`` and
``drain_gaps`` tests on the RTL and on one copy per lane whose ``at_cut``
compare is forced true on that lane. Both are in CI and ``make signoff``.

.. code-block:: text

   ok base: bench passes
   ok lane0: bench fails from cycle 302778
   ...
   ok lane4: bench fails from cycle 302778
   ok lane5: bench fails from cycle 344787            (drain_lead_cut_rev)
   cut-probe: PASS, the bench passes on the RTL and fails with at_cut forced on each of lanes 0 1 2 3 4 5
   ok lane7: bench fails from cycle 344943            (trofa_fsync8; lanes 0 to 6 from cycle 302908)
   cut-probe: PASS, ... on each of lanes 0 1 2 3 4 5 6 7

It was seen to fail on two bad inputs: the bench without the new scenario
(release 1.3's bench of run r30), where lane 5 passes, and the test
``backpressure`` alone, where every lane passes:

.. code-block:: text

   FAULT lane5: bench passes
   cut-probe: FAIL
   FAULT lane0: bench passes       (PROBE_TEST=backpressure, lanes 0 to 5)
   cut-probe: FAIL

5 Function Group
================

``signoff run CONFIG --only function -j 6`` with release 1.3's and 2.3's
configurations, the two side by side:

.. code-block:: text

   trofa_fsync-eco13
   PASS  bench        17 of 17 items passed, 988 s
   PASS  coverage     3 of 3 items passed, 990 s       (815 of 815 lines, 302 of 302 branches)
   PASS  gatesim      24 of 24 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1499 s      (26 of 30, 19 of 20 in control)
   trofa_fsync8-eco23
   PASS  bench        17 of 17 items passed, 1191 s
   PASS  coverage     3 of 3 items passed, 1272 s      (850 of 850 lines, 330 of 330 branches)
   PASS  gatesim      24 of 24 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 1889 s      (26 of 30, 19 of 20 in control)

Every drain figure is 0 at both levels, on the RTL and in each gate-level
run of ``backpressure,drain_gaps`` on the synthesized and final netlists
(seeds 1 to 3 and all-ones). The largest latency of any run is 32 cycles,
21 on the workload. The survivors are those of run r29.

6 Probes That Stay Open
=======================

6.1 at_cut forced false
-----------------------

The same copies with the compare forced false (lanes 0, 3 and 5 of release
1.3) pass the bench. A copy of the aligner that prints each cycle in which
``at_cut`` ends a frame of a lane outside the drained set printed nothing
in any of the twelve runs of release 1.3's bench: the bench never ends a
frame at a cut word. A lane that discards follows its writer closely, so at
a loss of lock it is flushed, not cut; a late-enabled lagging carrier with
a fade while it discarded (three trials) took a new START record after
the fade without ending a frame at a cut. No case
that makes ``at_cut`` end a frame was found, and this weak point stays
open.

6.2 Cuts of zero words
----------------------

``drain_cut_first`` with carrier 4's second fade starting at slots 1316 to
1327 in place of 1330 (``backpressure,drain_gaps``, seed 1; releases 1.2
and 1.3 with release 1.3's bench and each release's model):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Second fade from slot
     - Release 1.3 against its model
     - Release 1.2 against its model (gaps aside)
   * - 1316 to 1320
     - pass
     - equal
   * - 1321
     - frame 27: the RTL sends it without carrier 4, the model with it
     - the same
   * - 1322
     - the same
     - frame 21: the RTL sends it without carrier 4, the model with its
       empty beat (carrier 4's CUT record counts 0 words)
   * - 1323 and 1324
     - pass
     - frame 21 as at 1322
   * - 1325 to 1327
     - pass
     - equal

The same holds at eight carriers with carrier 6 (releases 2.2 and 2.3,
slots 1318, 1320 to 1324 and 1326). The two cases of slots 1321 and 1322 are committed as
``tests/cases/probes/drain_cut0_1321.json`` and ``drain_cut0_1322.json``
(``drain8_`` at eight carriers); ``make eco13-drain-probe`` and ``make
fsync8-eco23-drain-probe`` run them and fail today, and are outside CI and
``make signoff``. The target passes on ``drain_cut_first`` itself.

The difference at frame 27 comes from when a unique word is judged. Traces
of carrier 4's flywheel in the RTL and in the model (slot 1322):

.. code-block:: text

   model  word 304 (UW ends at byte 3) judged when the FN symbol arrives:  LOCK, good, before the fade
   model  timeout in the fade; search finds frame 24's UW, checks 25 and 26, locks; START 27
   RTL    timeout in the fade (t 735780)
   RTL    hit_new seq 1220 cand 0010 (FN at byte 1) judged when that word completes, after the fade:
          found with checking 0, locked 0, so a new check starts on frame 21's UW
   RTL    seq 1252: frame 24's UW while checking, not taken; seq 1284: check of 22 fails
   RTL    seq 1316: frame 25's UW found; 26 and 27 checked; locked; START 28

The model judges a word's hit when the symbol after its byte 3 arrives; the
RTL judges it when the word that holds the frame number is complete, one
to three symbols later. When a fade starts in those symbols, the RTL takes
the unique word from before its timeout as a new candidate, spends a frame
on its check and locks one frame later. The flywheel, which no release
has changed since 1.0, is consistent (the carrier rejoins at frame 28, every beat in order);
the model is not exact at that edge, and was not changed here.

The difference at frame 21 of release 1.2 was not traced. Read from
release 1.2's aligner, it fits fault F2, which release 1.3 mends: when the
stalled frame 20 ends, release 1.2's registered join flags still belong to
the frame before, so carrier 4, whose head is CUT(21, 0), is free for a
cycle, ``at_cut`` ends its frame 21 at word 0, and frame 21 leaves without
it. Release 1.3 judges carrier 4 from its prepared head, as the model does,
and sends its empty beat.

7 Weak Points
=============

- ``empty_cut``: only a count of 2 read as empty in the first lane of a
  restarted set is tested (run r29).
- ``at_cut`` never ends a frame in the bench (section 6.1).
- The model judges a unique word up to three symbols before the RTL, so a
  fade that starts there gives a probe case that the model gets wrong
  (section 6.2).
