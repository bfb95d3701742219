032 Landing check on a full disk, and the ir item tried again
=============================================================

Landing check
-------------

The landing check of release 1.3's records failed after 508 s. The
sign-off groups of the change 1 top at 1 GHz stopped in the compiler, and
the next steps printed the cause::

   ERROR bench        0 of 1 items passed, 165 s
           error run: make exited with 2: no output; see build/ci/signoff_top_1ghz_eco1_bench/bench/compile.log
   scripts/ci_steps.sh: line 35: echo: write error: No space left on device
   OSError: [Errno 28] No space left on device

The disk held the project build (69 GB), the clean checkout of run 031 with
its full build (43 GB) and an earlier landing-check clone (3 GB), which left
4.3 GB free. The landing check's own folder had grown to 2.4 GB by then,
because every sign-off group kept its compiled benches and mutants.

Two things changed. The clone of run 031 and the old landing-check clone
were removed, which left 50 GB free. The landing check now prints the free
space first and removes the compiled benches of each sign-off group that
passed, once its batch of four has ended; a failed group keeps its folder.
On a clean clone of 3acf85e with an empty HOME it passed all 32 steps in
20 minutes, with 49 GB free at the start. Its build folder ended at
1.2 GB, 412 MB of it in build/ci, where the last clone had ended at
3.1 GB with 2.4 GB there.

Timing views, one session a corner
----------------------------------

The sign-off command's notes now say that a partition's timing views must be
written one corner a session, since a session with several corners loaded
gives the fast view the slow clock-to-output and hides hold misses at the
top. The views have been written that way since release 1.0
(make slice-views and make top-views run one timer session a view),
and scripts/check_views.py fails where a fast clock-to-output is more
than 0.8 of the slow one (make top-views-bad shows it failing on such a
view). Read again on the spare builds' views, the fast over slow ratio is at
most 0.57 in each slice and 0.59 to 0.61 at each top. No change was needed.

The ir item, tried again
------------------------

Every top's ir item was run alone again with the command's version 1.6d, on
the routed layouts in the project build (the layouts of run 031)::

   signoff run signoff/cordoba_mqa_spare.toml -D outline=base --only ir -j 4 --out build/signoff/ir_retry4_spare_base

and likewise for the late outline, the grade, the released tops and the
change 1 tops. Each gave the figures already in its ``tool:`` row:

.. list-table::
   :header-rows: 1

   * - Configuration
     - VDD
     - VSS
     - Run time
   * - ``cordoba_mqa``, base
     - 3.2741% at u_slice2 (94.77, 58.326)
     - 2.8607% at u_slice1 (293.49, 229.38)
     - 340 s
   * - ``cordoba_mqa``, late change
     - 3.9156% at u_slice0 (94.77, 214.914)
     - 2.9957% at u_slice3 (293.49, 54.12)
     - 335 s
   * - ``cordoba_mqa_1ghz``
     - 3.612% at u_slice2 (94.77, 58.326)
     - 3.1539% at u_slice1 (293.49, 229.38)
     - 334 s
   * - ``cordoba_mqa_eco1``, base
     - 3.2736%
     - 2.8601%
     - 344 s
   * - ``cordoba_mqa_eco1``, late change
     - 3.915%
     - 2.9951%
     - 330 s
   * - ``cordoba_mqa_1ghz_eco1``
     - 3.6116%
     - 3.1534%
     - 348 s
   * - ``cordoba_mqa_spare``, base
     - 3.2736%
     - 2.8601%
     - 579 s
   * - ``cordoba_mqa_spare``, late change
     - 3.915%
     - 2.9953%
     - 551 s
   * - ``cordoba_mqa_1ghz_spare``
     - 3.6116%
     - 3.1534%
     - 600 s

The worst node is still the midpoint of a slice's M6 supply pin shape
(x = 94.77 um within the slice), where the command feeds the slice's whole
current. The rows stay in ``signoff/pending`` with this run added to their
retries, and the ir sums stand in. The spare runs took longer because three
ran beside the landing check. Excerpts are in
``signoff/reports/ir_retry_032.txt``.

Spare exemptions of the own checks
----------------------------------

Release 1.3 taught the scan flush, the clock check and the flat budget check
to leave out flops whose clock (and, for the flush, scan input and scan
enable) a tie-low cell drives, and its record listed the weakness: no bad
input showed the exemption failing, and a functional flop tied that way
would pass. The exemption now holds only for the spare flops' names
(``spare_<island>_flop_<n>``). Any other tied flop fails each check.

``make spare-checks-bad`` renames ``spare_notice_flop_1`` of the base slice
to ``notice_tied_held`` in its netlist, DEF and SPEF. The checks of release
1.3 passed that input (``SCAN FLUSH PASS``, ``CLOCK CHECK PASS`` with 30
spare flops left out, ``flat budgets: done, FF, func``). The new ones fail::

   scan flush: 1 scan flops of mqa_slice have clock, scan input and scan enable tied low but are not spare flops, such as notice_tied_held
   clock check: 1 flops have their clock tied low but are not spare flops, such as notice_tied_held
   flat budgets: FAIL, u_slice0/notice_tied_held has no clock arrival and is not a spare flop

On the spare builds themselves, ``make spare-checks`` and
``make top-spare-flat`` passed again in all three builds with the new
checks. The counts of spare flops left out are those of the plan: slice
30 / 28 / 28 and top 37 / 39 / 36 (base, late change, 1 GHz grade), and
flat timing read +18.79 / +9.45 ps, +38.22 / +13.27 ps and +37.54 / +8.81 ps
(setup / hold), as in run 031. The target runs in ``make signoff`` and
``make checks-bad``.

Clean checkout of the new checks
--------------------------------

Commit ``f7d3c2f`` was cloned into an empty folder and rebuilt with
``make signoff``, now 84 steps with ``spare_checks_bad``. Every step passed,
in 73 minutes::

   === spare_checks_bad: PASS (6 s)
   === spare_images: PASS (12 s)
   === spare_ir_total: PASS (1 s)
   failed steps: none
   84 passed, 0 failed

The spare slices gave SIGNOFF PASS with record 17 of 17, and the spare tops
SIGNOFF OPEN on ir alone with record 18 of 18. The six spare layouts' DEF
files equal those of the project build byte for byte, and flat timing read
the figures of run 031.

The landing check then passed again on a clean clone of ``90e5e15`` with an
empty HOME: 32 of 32 steps in 19 minutes, 74 GB free at the start and a
build folder of 1.2 GB at the end. Later commits change only the README and
this record.
