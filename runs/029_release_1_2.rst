029 Release 1.2: clean-checkout rebuild with the change, and release runs
==========================================================================

Commit ``9a78b47`` was cloned into an empty folder outside the project
(``/var/cache/cordoba/release12``, no build folder and no locked limits
beside it) and rebuilt with ``make signoff``, with
``SIGNOFF_RECORD_TOP=--record`` in the environment, so that the first whole
runs of the three changed tops wrote their figures to the clone's
``runs/signoff.csv``. The changed slices had been recorded in run 028, so
their runs here were held to those figures.

The run rebuilt the released layouts of both outlines and the grade from
their sources, with the released scripts, and their routed DEF files equal
those of release 1.1 (run 027) byte for byte, slices and tops. It then
applied engineering change 1 to each and signed the changed builds off. The
changed slices' DEF files equal those of run 028 byte for byte as well.

It ended with every step passing in 129 minutes, while other runs shared
the machine::

   === eco1_ir_total: PASS (5 s)
   failed steps: none
   66 passed, 0 failed

.. list-table:: Whole sign-off runs of the changed builds inside ``make signoff``
   :header-rows: 1

   * - Run
     - Verdict as printed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``mqa_slice_eco1-base``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +48.3
     - +10.7
     - 51.05
   * - ``mqa_slice_eco1-late``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +58.5
     - +4.3
     - 50.74
   * - ``mqa_slice_1ghz_eco1``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +54.8
     - +8.5
     - 56.30
   * - ``cordoba_mqa_eco1-base``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +101.4
     - +11.6
     - 227.5
   * - ``cordoba_mqa_eco1-late``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +119.5
     - +14.3
     - 226.2
   * - ``cordoba_mqa_1ghz_eco1``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +87.8
     - +5.1
     - 250.0

The tops' slack did not move on the changed slice's views: setup and hold
equal those of releases 1.0 and 1.1 to the picosecond (hold of the grade
+5.09 against +5.06 ps). The tops therefore took no timing ECO, and their
``[frozen]`` check passed with no cell added, removed or resized
(``signoff/reports/cordoba_mqa_eco1_base.txt`` and the others). The top's
power reads 0.1 mW lower than released, because 5% of the workload's entries
are now crossed and store nothing.

The own steps all passed: flat timing in ``func`` and ``shift`` and the
slice input budgets in both modes for all three builds, the views and their
checks, the top's Liberty against flat timing, the pin rule
(``make eco1-pin-table``), the four-state reset of the patched RTL, the
bench of the change at eight seeds (152 of 152 runs), the scan shift through
every chain of each changed build (chains 2, 6, 10 and 14 at 1,514 flops,
output true), the SLVT share, the clock check, the floorplan check of each
changed slice (51.9%, 55.1% and 51.9%) and the IR sums:

.. list-table:: ``make eco1-ir-total``, slice plus the top's own nodes
   :header-rows: 1

   * - Build
     - VDD
     - VSS
   * - Base outline
     - 0.231 + 1.264 = 1.495%
     - 0.233 + 1.276 = 1.509%
   * - Late-change outline
     - 0.231 + 1.501 = 1.732%
     - 0.233 + 1.317 = 1.550%
   * - 1 GHz grade
     - 0.261 + 1.281 = 1.542%
     - 0.263 + 1.349 = 1.612%

The ir item of each top read a slice's node, as in every earlier release:
3.27% and 2.86% in the base outline, 3.92% and 3.00% in the late one, and
3.61% and 3.15% in the grade. As in the earlier release rebuilds, the lock
check is not applicable in a clone outside the project's working folder.
The clean clone's ``runs/signoff.csv`` with the tops' rows was copied into
the project in commit ``0d6226b``, release 1.2. Between the rebuilt commit
and that one only the recorded rows, the text of the pending rows, report
excerpts and the picture target changed, none of which a build reads.

The released builds' own sign-off runs were moved to
``make signoff-released``, since three changed tops beside three released
ones do not fit in the machine's memory. Run 028 records that run on the
same layouts: each reproduced its recorded figures.

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` ran for each changed
configuration, with its own output folder, on the project's working build,
whose layouts equal those of the clean clone byte for byte, after the
tops' rows had been recorded.

.. list-table:: Release runs of the changed builds (``signoff run ... --release``, run 029)
   :header-rows: 1

   * - Configuration
     - Verdict as printed
   * - ``mqa_slice_eco1``, base
     - SIGNOFF PASS
   * - ``mqa_slice_eco1``, late change
     - SIGNOFF PASS
   * - ``mqa_slice_1ghz_eco1``
     - SIGNOFF PASS
   * - ``cordoba_mqa_eco1``, base
     - SIGNOFF FAIL, on the ir item alone
   * - ``cordoba_mqa_eco1``, late change
     - SIGNOFF FAIL, on the ir item alone
   * - ``cordoba_mqa_1ghz_eco1``
     - SIGNOFF FAIL, on the ir item alone

Each slice passed every check at the release bars, the record check
included (17 of 17). Only the design's own bench, the twelve released runs,
binds coverage and mutants there; at the slice it reached 99.0% of lines
and 99.3% of branches and caught every drawn mutant in the partial runs of
run 028.

Each top passed every other check at the release bars, the record check
(18 of 18), ``levels``, ``frozen`` and the change's goals included, and
failed the ir item alone, which a release run does not let a ``tool:`` row
cover::

   SIGNOFF FAIL cordoba_mqa_eco1-base (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL cordoba_mqa_eco1-late (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL cordoba_mqa_1ghz_eco1 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The landing checks (``make ci``) passed on a clean clone of ``448beb0``
with an empty home folder, 26 of 26 steps in 41 minutes, while the three
top release runs shared the machine.
