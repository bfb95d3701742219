016 Whole sign-off with the bench of run 015
============================================

The four whole sign-off runs were repeated on the layouts of run 011, at
commit ``843e8ae``, so that every check of the committed excerpts has run
with the present bench. The slices ran first, side by side at ``-j 6``, and
then both tops at ``-j 7``. The slice runs took about 12 minutes and the top
runs about 31::

   SIGNOFF PASS mqa_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mqa_slice-late: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN cordoba_mqa-base (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every figure of ``runs/signoff.csv`` was the same, and the record check
passed at every level (17 of 17 for the slices). The lock check passed,
where it was not applicable in the clean clone of run 013. The only items
that changed are those of the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught
     - Line and branch coverage
     - Bench CPU (s)
   * - ``mqa_slice-base``
     - 100% (30 of 30)
     - 99.04% and 99.26%
     - 7.5
   * - ``mqa_slice-late``
     - 100%
     - 99.04% and 99.26%
     - 7.9
   * - ``cordoba_mqa-base``
     - 96.7% (29 of 30)
     - 100% and 100%
     - 8.6
   * - ``cordoba_mqa-late``
     - 96.7%
     - 100% and 100%
     - 8.8

The top's ir item read the same drop as before (3.22% and 3.30% base, 3.51%
and 3.50% late) and stays open with ``make ir-total`` standing in. The
excerpts in ``signoff/reports/`` are now those of this run.
