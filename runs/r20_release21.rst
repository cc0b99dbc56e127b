==========================
r20 Release 2.1 Sign-off
==========================

Run r20 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 68fd987, with an empty build folder. It rebuilt the release-1.0
database, checked its final DEF against release 1.0's, applied the
release-1.1 ECO, built the hand-off views of ``trofa_fsync`` and ran the
sign-off command with ``signoff/trofa_fsync_eco.toml``. It then built
``trofa_fsync8`` release 2.1 from its generated sources, with the bank
clock gates, to GDS, built its hand-off views, ran the sign-off command with
``signoff/trofa_fsync8.toml`` and ran every own check of both levels, in 89
minutes on eight threads. It ended ``make signoff: FAIL in fsync8-signoff``,
because ``trofa_fsync8`` ended SIGNOFF OPEN on the mutant bar. Every other
step passed.

Both final DEFs were bit-identical to those built in the working tree:
release 1.0's SHA-256 915c332b... and ``trofa_fsync8``'s a091a10f...
(the layout of run r18, trial 5). The lock check had no lock to compare in
the clone's location and was not applicable there; it passed in the
project's own checkout.

Sign-off
--------

.. code-block:: text

   check-release10-def: build/flow/results/6_final.def is release 1.0's (SHA-256 915c332bd52a...)
   SIGNOFF PASS trofa_fsync-eco: 30 passed; not applicable: lock, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1585 s
   SIGNOFF OPEN trofa_fsync8 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
   make signoff: FAIL in fsync8-signoff

The mutant draw was that of run r19: 25 of 30 caught against 26, and 19 of
20 in control logic. The five survivors are listed in ``signoff/pending``
as a ``tool:`` row, since each is proved at RTL to change no output in mode
func (runs r15, r17 and r21) while the command proved none of them
equivalent. The figures of ``trofa_fsync-eco`` equalled those of run r11.
Those of ``trofa_fsync8`` are given below with release 2.0's (run r14).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0 (r14)
     - Release 2.1 (r20)
   * - Workload power, typical corner
     - 33.08 mW
     - 25.02 mW
   * - Setup, func, slow, 5% OCV
     - +0.637 ns
     - +0.595 ns
   * - Hold, worst corner and mode
     - +0.055 ns
     - +0.059 ns (func, fast)
   * - Setup in shift, slow
     - +16.25 ns
     - +17.22 ns
   * - Static IR drop
     - 0.036%
     - 0.067%
   * - Die
     - 3.741 mm²
     - 3.669 mm²
   * - Synthesized cells
     - 35,675
     - 29,252
   * - Placed cells
     - 44,099
     - 37,144
   * - Clock slew at a register pin, typical
     - 55 ps
     - 114 ps
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20

Own Checks
----------

Every own check of both levels passed, among them for ``trofa_fsync8``:
insertion 1.805 to 2.119 ns in func and 2.414 ns in shift at the slow
corner, clk_core skew 0.282 ns, crossing skew 0.225, 0.127 and 0.107 ns,
the divided-clock phase in 46 of 46 trials, utilization 52.96%, channel
density 59.9% and 59.7%, spare distance 360.8 µm, the floorplan and chain
check, four-state reset, scan shift, the timing models within 4.9 ps, the
gate proofs of the five gated units and their self-test, every self-test,
and the random-start bench (144 of 144 runs from 12 random start states).

Checksums
---------

``make fsync8-handoff-checksums`` in the clone gave:

.. code-block:: text

   cd08cf6e796108df38abc4fb83faf652d6b51212333161fc5dcd138d39e63e4f  trofa_fsync8.gds
   20a9ff3dfc082a53dba9031007487238b764654d5ba48f40bde3ea33ccdcd9e8  trofa_fsync8.v
   cc0d9a2c6a98017589a01935f1aa10c9dac532a48e829643d8ab9683f6f25f3c  trofa_fsync8_power.v
   55ba9528c97a0d9a422c813c07facd9f0488c13134c4d9ea6b86fb3121b2d863  trofa_fsync8_slow_1p08V_125C.spef
   c3a802409fdc3f58257984ceb16c18127f0db5d91c6a8ad68fdc0df5dcdcc15f  trofa_fsync8_typ_1p20V_25C.spef
   449c225d25def23ceb16f2a89db609bee4d09e7b33b45512d2987b131edd5798  trofa_fsync8_fast_1p32V_m40C.spef

The views of ``trofa_fsync`` are those of run r11. CI (``.ci/run``, ``make
ci``) passed in a fresh clone of the same commit with an empty HOME in 17
minutes 42 seconds; its mutant run of ``trofa_fsync8`` ended OPEN on the
same row.
