018 Rebuild from a clean checkout with the new top
==================================================

``make signoff`` was run on a fresh clone of commit ``dd1fcc8``, with its
``build/`` folder empty, to see that the top layouts of run 017 come back
from the committed files alone. It rebuilt both levels in both outlines from
the RTL to GDS, wrote the views, ran the whole sign-off command on all four
and then the project's own checks. It took 130 minutes with the default
thread counts, and every step passed::

   === slice_signoff: PASS (652 s)
   SIGNOFF PASS mqa_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === slice_late_signoff: PASS (560 s)
   SIGNOFF PASS mqa_slice-late: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === top_signoff: PASS (3193 s)
   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   === top_late_signoff: PASS (3007 s)
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   failed steps: none
   24 passed, 0 failed

As in run 013, the lock check is not applicable in a clone outside the
project's working folder. The record check compared each run's figures with
``runs/signoff.csv``, which holds the slices' figures of run 011 and the
tops' of run 017, and passed at every level (17 of 17 for the slices, 18 of
18 for the tops). The routed netlists of both tops were byte for byte those
of run 017, and the figures were the same to the last digit printed:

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
     - +12.6
     - 227.9
     - 32,068
   * - ``cordoba_mqa-late``
     - +98.6
     - +11.0
     - 229.2
     - 33,086

Flat timing gave +70.2 and +61.2 ps of setup and +7.5 and +8.2 ps of hold,
and the IR sum 1.17% (VDD) and 1.75% (VSS) in the base outline and 1.35% and
1.77% in the late one. The commits after ``dd1fcc8`` change only documents
and run records.
