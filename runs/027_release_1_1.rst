027 Release 1.1: clean-checkout rebuild of three outlines and release runs
==========================================================================

Commit ``54751b5``, the grade's layouts of run 026 with their recorded
figures, was cloned into an empty folder outside the project
(``/var/cache/cordoba/release``, no build folder and no locked limits beside
it) and rebuilt with ``make signoff``. The run now builds the base outline,
the late-change outline and the 1 GHz grade side by side, each slice and
then each top, with the grade's post-route ECO at both levels. It ended with
every step passing in about 80 minutes::

   === top_1ghz_signoff: PASS (3097 s)
   ...
   failed steps: none
   44 passed, 0 failed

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
   * - ``mqa_slice_1ghz``
     - SIGNOFF PASS, 28 passed
     - +54.8
     - +8.5
     - 56.3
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
   * - ``cordoba_mqa_1ghz``
     - SIGNOFF OPEN, 28 passed, open: ir
     - +87.8
     - +5.1
     - 250.1

The record check compared each run with ``runs/signoff.csv`` and passed at
every level (17 of 17 items for the slices, 18 of 18 for the tops), so the
released outlines reproduced release 1.0's figures and the grade those of
run 026. No shared flow change moved a released layout: the grade's
switches (the tree hook's ring climb and the setup-only repair after global
route) are set in the grade's settings alone, and a rebuild of the base top
in run 026 gave a routed DEF equal byte for byte to release 1.0's. Every own
step passed: flat timing in ``func`` and ``shift`` and the slice input
budgets in both modes for all three, the views and their checks, the pin
rule of both outlines and of the grade, the project checks of all three,
the late-change proof and the IR sums (base 1.50% / 1.51%, late 1.73% /
1.55%, grade 1.54% / 1.61%). As in the earlier release rebuilds, the lock
check is not applicable in a clone outside the project's working folder.

Three top runs side by side peaked at about 34 GB of the machine's 47 GB.

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` ran for each of the
grade's configurations in the same clone, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict as printed
   * - ``mqa_slice_1ghz``
     - ``SIGNOFF PASS mqa_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``cordoba_mqa_1ghz``
     - ``SIGNOFF FAIL cordoba_mqa_1ghz (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults``

As in release 1.0, the top's release run cannot pass while its ir item is
open, since the release bars allow nothing open. The item reads the same
3.61% (VDD) and 3.15% (VSS) at a slice's node, every other check passes,
and the record check passed in both release runs. The item is a fault of
the command (``signoff/pending``), and ``make ir-total`` stands in for it.

Not checked
-----------

Crosstalk is analysed by no check. The memories' layouts are empty cells in
the GDS and have typical-only timing views. The late-change outline was not
built at 1 GHz.
