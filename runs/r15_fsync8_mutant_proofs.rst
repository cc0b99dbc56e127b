======================================
r15 Surviving Mutants of trofa_fsync8
======================================

The sign-off command's mutant check on the eight-carrier bench (commit
730d4a2) caught 26 of 30 mutants over all modules and 19 of 20 in control
logic, above its bars of 85% and 70%. Its first run at eight carriers had
left four more survivors (the write stage's start, lane 7's correlator,
the clear of counter 3 and the aligner's arrival on lane 4), and changes to
the errors, latency and enable runs catch them now. The five that remain
are the survivors of releases 1.0 and 1.1. No bench run reaches them at the
ports, so each has a proof outside CI (``make fsync8-mutant-proofs``, files
in ``fsync8/proofs/``). Each proof file also holds a task that must fail,
which shows that the property can fail on a bad input.

.. code-block:: text

   [build/fsync8/proofs/cfg_req_reset_proof] DONE (PASS, rc=0)
   [build/fsync8/proofs/cfg_req_reset_short_reset] DONE (FAIL, rc=0)
   [build/fsync8/proofs/b_men_func] DONE (PASS, rc=0)
   [build/fsync8/proofs/b_men_reads] DONE (FAIL, rc=0)
   [build/fsync8/proofs/b_men_shift] DONE (FAIL, rc=0)
   [build/fsync8/proofs/lane_properties_pending] DONE (TIMEOUT, rc=8)
   [build/fsync8/proofs/lane_properties_short_frames] DONE (FAIL, rc=0)
   [build/fsync8/proofs/lane_properties_timeout_hit] DONE (PASS, rc=0)

The target fails while a proof is undecided, so the two lock-count mutants
stay open.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 8
     - Reset pin of the second stage of the configuration request
       synchronizer (``u_shadow.u_sync_cfg_req.u_stage2``) stuck inactive
     - Proved to change no output of the configuration shadow while every
       ``rst_n`` pulse holds a clk_core edge, as the minimum reset length
       requires (abc pdr, 8 s). With a reset shorter than one edge the
       property fails, as it must.
   * - 14
     - Lane 0's B_MEN stuck at 1
     - Proved to change no port in mode func (smtbmc with z3, induction).
       B_WEN is tied low and B_MEN is B_REN outside scan mode, and with
       B_REN low the kit's behavioural SRAM model holds its read data. With
       ``scan_mode`` high the difference shows within 8 steps, and in shift
       the capture registers shift rather than load.
   * - 91
     - Lane 5's flywheel timeout condition of ``lock_count`` stuck at 0
     - Proved: in a whole lane with frames of at least 64 symbols, a symbol
       timeout never meets a new correlator result, the only case in which
       the mutant differs (abc pdr). With shorter frames the property fails.
   * - 4
     - Lane 5's ``lock_count`` bit 1 stuck at 0 outside a restart
     - Open. It is invisible if the write stage takes every lock before the
       next acquisition, and that property was undecided after 1,200 s of
       abc pdr.
   * - 24
     - Lane 2's ``lock_count[1]`` stuck at 0
     - Open, for the same property. A proof of the whole lane against the
       mutant was also undecided after 1,800 s.

The bench of ``trofa_fsync8`` also ran from 12 random start states of the
RTL (``make fsync8-bench-random``, 144 of 144 runs passed), and a copy of
the RTL with one lost reset was seen to fail 2 of its 12 runs there.
