====================================
r08 Release Check from a Clean Clone
====================================

Run r08 repeated ``make signoff`` in a fresh clone of commit 4875c2b, the
head that holds release 1.0, with an empty build folder and without
``--record``, so that the sign-off command compared its figures with those
that run r07 recorded. It ended ``make signoff: PASS`` after 31 minutes on
eight threads.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trofa_fsync: 30 passed; not applicable: lock, frozen, levels, faults
   bench-random: every run passed from 12 random start states
   make signoff: PASS

The lock check had nothing to compare in the clone's location and was not
applicable there; it passed in run r07. The final DEF of the clone was
bit-identical to that of run r07 (SHA-256 915c332b...), and the figures
equalled r07's: setup +0.540 ns, hold +0.042 ns, 32,438 placed cells,
25.6 mW, IR drop 0.049%.
