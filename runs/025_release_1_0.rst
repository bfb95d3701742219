025 Release 1.0: clean-checkout rebuild and release runs
========================================================

Commit ``9def5e7``, the layouts of run 024 with their recorded figures, was
cloned into an empty folder outside the project (``/var/cache/cordoba/release``,
no build folder and no locked limits beside it) and rebuilt with ``make signoff``. The run
now takes the two outlines side by side, after the shared slice synthesis,
and writes the hand-off views of both levels in both outlines on the way.
It ended with every step passing in 3,320 s (55 minutes)::

   === top_late_signoff: PASS (2200 s)
   ...
   failed steps: none
   28 passed, 0 failed

.. list-table:: Whole sign-off runs inside ``make signoff``
   :header-rows: 1

   * - Run
     - Verdict as printed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``mqa_slice-base``
     - SIGNOFF PASS, 28 passed
     - +114.6
     - +10.6
     - 51.1
   * - ``mqa_slice-late``
     - SIGNOFF PASS, 28 passed
     - +92.2
     - +5.1
     - 50.8
   * - ``cordoba_mqa-base``
     - SIGNOFF OPEN, 28 passed, open: ir
     - +101.4
     - +11.6
     - 227.6
   * - ``cordoba_mqa-late``
     - SIGNOFF OPEN, 28 passed, open: ir
     - +119.5
     - +14.3
     - 226.3

The record check compared each run with ``runs/signoff.csv`` (run 024) and
passed at every level (17 of 17 items for the slices, 18 of 18 for the
tops). The routed DEF files of all four layouts are equal byte for byte to
those of run 024, although the slices of run 024 were laid out with 8
threads and these with the default 4. Every own step passed: flat timing
and the slice input budgets in both outlines, the views and their checks
(the top's Liberty against flat timing included), the pin rule of both
outlines, the project checks, the late-change proof, and the IR sum of
1.50% / 1.51% (base) and 1.73% / 1.55% (late). As in runs 013 to 023, the
lock check is not applicable in a clone outside the project's working
folder.

Release runs
------------

Then ``signoff run signoff/NAME.toml [-D outline=late] --release`` ran at
each level and outline in the same clone, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict as printed
   * - ``mqa_slice-base``
     - ``SIGNOFF PASS mqa_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``mqa_slice-late``
     - ``SIGNOFF PASS mqa_slice-late: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``cordoba_mqa-base``
     - ``SIGNOFF FAIL cordoba_mqa-base (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults``
   * - ``cordoba_mqa-late``
     - ``SIGNOFF FAIL cordoba_mqa-late (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults``

The top's release runs cannot pass while its ir item is open, since the
release bars allow nothing open: the item that the whole runs print as OPEN
fails there, with the same figures (3.27% / 2.86% base, 3.92% / 3.00% late,
at a slice's node), and every other check passes. That item is a fault of the command
(``signoff/pending``), and ``make ir-total`` stands in for it.

Not checked
-----------

Crosstalk is analysed by no check. The memories' layouts are empty cells in
the GDS and have typical-only timing views.
