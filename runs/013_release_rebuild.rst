013 Rebuild from a clean checkout
=================================

``make signoff`` was run on a fresh clone of commit ``5e1bee6``, with its
``build/`` folder empty. It rebuilt both levels in both outlines from the RTL
to GDS, wrote the views, ran the whole sign-off command on all four and then
the project's own checks. It took 124 minutes with the default thread
counts, and every step passed::

   === slice_signoff: PASS (493 s)
   SIGNOFF PASS mqa_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === slice_late_signoff: PASS (515 s)
   SIGNOFF PASS mqa_slice-late: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === top_signoff: PASS (3008 s)
   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   === top_late_signoff: PASS (2995 s)
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   failed steps: none
   24 passed, 0 failed

The lock check is not applicable in a clone outside the project's working
folder, because the locked limits are compared only there. The record check
compared each run's figures with ``runs/signoff.csv`` and passed at every
level (17 of 17 for the slices, 18 of 18 for the tops). The figures were the
same as those of run 011 to the last digit printed:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Placed cells
   * - ``mqa_slice-base``
     - +85.8
     - +8.9
     - 50.9
     - 25,820
   * - ``mqa_slice-late``
     - +96.3
     - +7.6
     - 51.2
     - 25,279
   * - ``cordoba_mqa-base``
     - +115.1
     - +11.2
     - 228.5
     - 33,725
   * - ``cordoba_mqa-late``
     - +86.0
     - +11.5
     - 229.9
     - 35,159

Flat timing gave +70.2 and +45.2 ps of setup and +9.5 and +8.2 ps of hold,
and the IR sum 1.17% (VDD) and 1.75% (VSS) in the base outline and 1.34% and
1.77% in the late one, as before. The commits after ``5e1bee6`` change only
documents, run records, the landing script and the tools notes, and no input
of a layout or of a sign-off run.
