=============================================
r10 Release-1.0 Database, Its Own Sign-Off
=============================================

Run r10 signed off the release-1.0 database with the release-1.0
configuration, ``signoff/trofa_fsync.toml`` at commit 335ad0c, once the
release-1.1 work had begun. ``make layout`` rebuilt the database from the frozen RTL and flow in
a new, empty build folder in 2 minutes 38 seconds on eight threads. Its
routed and final DEF files were bit-identical to those of run r08 (final
DEF SHA-256 915c332b...). The configuration no longer compares the
hand-off views, which are release 1.1's now and are compared by the
release-1.1 configuration. The command ``signoff run
signoff/trofa_fsync.toml -j 8`` then took 23 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trofa_fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run r07: setup +0.540 ns, hold +0.042 ns,
620,278 µm² of cells, 25.6 mW, 26,834 synthesized cells. The mutant draw
caught 26 of 30 and 19 of 20, with the survivors of release 1.0. The
project's own checks were not run on this database in r10, since the
release-1.0 database is no longer the one handed off.
