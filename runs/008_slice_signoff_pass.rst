008 Slice signed off in the base outline
========================================

The routed base slice of run 006 failed its first whole sign-off run on
two configuration entries (the ring macro's model for the top's bench, and
the unread upper configuration data bits), on the mutation score (24 of 30
over all modules, 26 needed) and on the missing run record. The entries were
added, the testbench was given tests that sweep every slice, session, bank
and class where it touched one before, and the run was recorded. The layout
did not change.

The next whole run of the same layout failed only on the record check,
because its figures were not yet in ``runs/signoff.csv``. With the row added,
the run after it passed every check::

   PASS  slack        36 of 36 items passed, 145 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 566 s
   SIGNOFF PASS mqa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Passing run
   * - Verdict
     - FAIL (bench could not build, structure, mutants, record)
     - PASS
   * - Setup, SS (ps)
     - +85.8
     - +85.8
   * - Hold, FF (ps)
     - +8.9
     - +8.9
   * - Mutants over all modules
     - not built, then 24 of 30
     - passed
   * - Power (mW)
     - not run
     - 50.9

The late-change slice was run whole only from a copy of the configuration
(run 006), which failed on mutants and the record. Its first run from the
committed configuration is run 011. The memories' views are typical only, so
the slow-corner figures are estimates.
