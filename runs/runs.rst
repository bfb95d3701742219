Runs
====

Each row is one run of one outline. Up to run 005, setup and hold are at the
slow corner with ideal clocks and placement estimates of the wires, and hold
is taken before any hold repair. Routed runs give the sign-off figures where
sign-off ran (setup at the slow corner, hold at the fast one), and the flow's
final report otherwise. The memory views are typical only, so every timing
figure is an estimate.
The top's utilization counts the slices as macros. The record of each run
that decided something is named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 9 8 14 10 7 7 7 7 5 12 14

   * - Run
     - Date
     - Level and outline
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area or utilization
     - Decided
   * - `001 <001_slice_buckets.rst>`_
     - 2026-12-25
     - slice, ``BUCKETS`` 8, 10 and 12
     - synthesis
     - met by 2 to 3, estimated
     -
     -
     -
     -
     - 18,884, 19,395 and 19,789 cells
     - ``BUCKETS`` = 12, slice planned at 19,800 cells
   * - `002 <002_slice_first_place.rst>`_
     - 2026-12-25
     - slice, 178.2 x 110.16 um, ``BUCKETS`` 8
     - detailed placement
     - +80.1
     - 0
     - +8.3
     - 0.099
     - not routed
     - 54.7%
     - the slice must grow
   * - `003 <003_slice_resized_place.rst>`_
     - 2026-12-25
     - slice, base, 191.7 x 116.91 um
     - detailed placement, trial tree
     - +101.4
     - 0
     - +13.1
     - 0.0997
     - not routed
     - 48.9%, 51.5% after the trial tree
     - base slice outline
   * - `003 <003_slice_resized_place.rst>`_
     - 2026-12-25
     - slice, late change, 191.7 x 108.27 um
     - detailed placement, trial tree
     - +88.9
     - 0
     - +10.4
     - 0.0994
     - not routed
     - 52.9%, 55.6% after the trial tree
     - late-change slice outline
   * - `004 <004_top_standin_place.rst>`_
     - 2026-12-25
     - top, base, 420 x 280 um, stand-in slice
     - global placement
     - +23.6
     - 0
     - -20.5
     - 0.0997
     - not routed
     - 75.3%
     - ``scan_mode`` held low in the flow, top chains to be stitched
   * - `004 <004_top_standin_place.rst>`_
     - 2026-12-25
     - top, late change, 420 x 263.2 um, stand-in slice
     - global placement
     - +88.3
     - 0
     - -20.2
     - 0.0992
     - not routed
     - 75.2%
     - as above
   * - `005 <005_top_first_abstract.rst>`_
     - 2026-12-25
     - top, base, 440 x 293.5 um
     - global placement
     - +50.9
     - 0
     - +19.7
     - 0.0995
     - not routed
     - 77.8%
     - ``scan_en`` given no outside delay in the flow
   * - `005 <005_top_first_abstract.rst>`_
     - 2026-12-25
     - top, late change, 440 x 275.89 um
     - global placement
     - -46.9
     - -122.3
     - +18.8
     - 0.0996
     - not routed
     - 77.4%
     - as above, and the refusal count to be registered in the RTL
   * - `006 <006_slice_first_route.rst>`_
     - 2026-12-25
     - slice, base, 191.7 x 116.91 um
     - GDS, sign-off
     - +85.8
     - 0
     - +8.9
     - none short of tracks
     - 0
     - 50.5%
     - tree hooks, memory clock buffers, bank pairs 2.16 um apart
   * - `006 <006_slice_first_route.rst>`_
     - 2026-12-25
     - slice, late change, 191.7 x 108.27 um
     - GDS, sign-off from a copy of the configuration
     - +96.3
     - 0
     - +7.6
     - none short of tracks
     - 0
     - 54.6%
     - as above
   * - `007 <007_top_first_route.rst>`_
     - 2026-12-25
     - top, base, 440 x 293.5 um, first layout
     - GDS, sign-off
     - +134.5 at sign-off, +70.2 flat
     - 0
     - +8.9 at sign-off, +9.2 flat
     - none short of tracks
     - 0
     - 79%
     - tree balanced on the slice views, ring clocks apart, two inputs to be buffered
   * - `007 <007_top_first_route.rst>`_
     - 2026-12-25
     - top, base, 440 x 293.5 um, rerun with the port buffers
     - GDS
     - +70.2 flat, +124.7 top alone
     - 0
     - +9.4 flat
     - none short of tracks
     - 0
     - 79%
     - inputs that reach logic get a buffer after global placement
   * - `007 <007_top_first_route.rst>`_
     - 2026-12-25
     - top, late change, 440 x 275.89 um
     - GDS
     - +38.7 flat, +91.7 top alone
     - 0
     - +8.0 flat
     - none short of tracks
     - 0
     - 79%
     - as above
   * - `008 <008_slice_signoff_pass.rst>`_
     - 2026-12-25
     - slice, base
     - whole sign-off run
     - +85.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 50.5%
     - SIGNOFF PASS
   * - `009 <009_top_whole_signoff.rst>`_
     - 2026-12-26
     - top, base, port buffers, chains by location
     - whole sign-off run
     - +132.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 79%
     - ir listed as a fault of the command, own check stands in
   * - `010 <010_top_scan_by_gate.rst>`_
     - 2026-12-26
     - top, base, chains by gate group
     - GDS
     - +70.2 flat, +107.7 top alone
     - 0
     - +9.5 flat
     - none short of tracks
     - 0
     - 79%, 33,725 cells
     - chains stitched gate group by gate group
   * - `010 <010_top_scan_by_gate.rst>`_
     - 2026-12-26
     - top, late change, chains by gate group
     - GDS
     - +45.2 flat, +67.1 top alone
     - 0
     - +8.2 flat
     - none short of tracks
     - 0
     - 78%, 35,159 cells
     - as above
   * - `011 <011_whole_signoff_both_outlines.rst>`_
     - 2026-12-26
     - slice, base and late change
     - whole sign-off runs
     - +85.8 and +96.3
     - 0
     - +8.9 and +7.6 (FF)
     - 0
     - 0
     - 50.5% and 54.6%
     - SIGNOFF PASS in both outlines
   * - `011 <011_whole_signoff_both_outlines.rst>`_
     - 2026-12-26
     - top, base and late change
     - whole sign-off runs
     - +115.1 and +86.0
     - 0
     - +11.2 and +11.5 (FF)
     - 0
     - 0
     - 78.8% and 78.5%
     - SIGNOFF OPEN on ir alone in both outlines
   * - `012 <012_top_noise_trial.rst>`_
     - 2026-12-26
     - top, base, noise cures off (trial)
     - GDS, partial sign-off
     - +65.9 flat, +84.1 top alone
     - 0
     - +9.5 flat
     - none short of tracks
     - 0
     - 26,513 cells
     - cures kept; 11 slew misses without them
   * - `013 <013_release_rebuild.rst>`_
     - 2026-12-26
     - both levels and outlines, clean checkout
     - ``make signoff``
     - as run 011
     - 0
     - as run 011
     - 0
     - 0
     - as run 011
     - every figure reproduced, record check passes
   * - `014 <014_ir_retry_and_views.rst>`_
     - 2026-12-26
     - top, base; views and flat timing of both outlines
     - sign-off ir item alone, flat timing
     - as run 011
     - 0
     - as run 011
     - 0
     - 0
     - as run 011
     - ir item still open, views per corner confirmed
   * - `015 <015_bench_survivors.rst>`_
     - 2026-12-26
     - both levels, bench
     - bench, mutants, coverage and gate-level runs
     -
     -
     -
     -
     -
     -
     - slice mutants 30 of 30, seed runs in the landing checks
   * - `016 <016_whole_signoff_new_bench.rst>`_
     - 2026-12-26
     - both levels and outlines
     - whole sign-off on the layouts of run 011
     - as run 011
     - 0
     - as run 011
     - 0
     - 0
     - as run 011
     - same figures, excerpts replaced
   * - `017 <017_top_hold_delay_cells.rst>`_
     - 2026-12-26
     - top, base and late change, HB delay cells in hold repair after the tree
     - whole sign-off runs
     - +115.1 and +98.6 (flat +70.2 and +61.2)
     - 0
     - +12.6 and +11.0 (FF; flat +7.5 and +8.2)
     - 0
     - 0
     - 78.7% and 78.4%; 32,068 and 33,086 cells
     - SIGNOFF OPEN on ir alone; 3,437 and 3,438 hold cells
   * - `018 <018_release_rebuild.rst>`_
     - 2026-12-26
     - both levels and outlines, clean checkout
     - ``make signoff``
     - as runs 011 and 017
     - 0
     - as runs 011 and 017
     - 0
     - 0
     - as runs 011 and 017
     - every figure reproduced, record check passes
   * - `019 <019_ir_retry_after_tool_note.rst>`_
     - 2026-12-26
     - top, base and late change, layouts of run 017
     - ir item alone
     - as run 017
     - 0
     - as run 017
     - 0
     - 0
     - as run 017
     - same ir figures, pending row kept
   * - `020 <020_release_rebuild.rst>`_
     - 2026-12-26
     - both levels and outlines, clean checkout
     - ``make signoff``
     - as runs 016 and 017
     - 0
     - as runs 016 and 017
     - 0
     - 0
     - as runs 016 and 017
     - content digests rebuild every figure
   * - `021 <021_ir_retry_third.rst>`_
     - 2026-12-26
     - top, base and late change, layouts of run 017
     - ir item alone
     - as run 017
     - 0
     - as run 017
     - 0
     - 0
     - as run 017
     - same ir figures, pending row kept
   * - `022 <022_top_without_crosstalk_buffers.rst>`_
     - 2026-12-26
     - top, base and late change, no crosstalk buffering, slew repair on the ``scan_mode`` cone
     - whole sign-off runs
     - +111.5 and +92.8 (flat +53.5 and +51.1)
     - 0
     - +12.2 and +11.4 (FF; flat +9.5 and +8.2)
     - 0
     - 0
     - 78.1% and 77.7%; 24,628 and 24,892 cells
     - SIGNOFF OPEN on ir alone; 7,440 and 8,194 fewer cells than run 017
   * - `023 <023_release_rebuild.rst>`_
     - 2026-12-26
     - both levels and outlines, clean checkout
     - ``make signoff``
     - as runs 016 and 022
     - 0
     - as runs 016 and 022
     - 0
     - 0
     - as runs 016 and 022
     - every figure reproduced, record check passes
   * - `024 <024_slice_hold_and_outlines.rst>`_
     - 2026-12-26
     - slice, base and late change, hold at its causes, resized
     - whole sign-off runs
     - +114.6 and +92.2
     - 0
     - +10.6 and +5.1 (FF)
     - 0
     - 0
     - 51.9% and 55.0%; 23,234 and 23,001 cells, 833 and 721 hold cells
     - SIGNOFF PASS; die-area goal met; 2,750 and 2,183 fewer hold cells than run 016
   * - `024 <024_slice_hold_and_outlines.rst>`_
     - 2026-12-26
     - top, base and late change, new outlines around the resized slices
     - whole sign-off runs
     - +101.4 and +119.5 (flat +86.3 and +87.2)
     - 0
     - +11.6 and +14.3 (FF; flat +9.5 and +13.3)
     - 0
     - 0
     - 77.8% and 78.5%; 24,084 and 25,312 cells
     - SIGNOFF OPEN on ir alone; die-area goal met (124,524 and 117,055 um2)
   * - `025 <025_release_1_0.rst>`_
     - 2026-12-26
     - both levels and outlines, clean checkout of ``9def5e7``, then ``--release``
     - ``make signoff`` and release runs
     - as run 024
     - 0
     - as run 024
     - 0
     - 0
     - as run 024
     - release 1.0; every figure and routed DEF of run 024 reproduced
   * - `026 <026_grade_1ghz.rst>`_
     - 2026-12-27
     - released base layouts of run 024 timed at 1.000 ns
     - timing only
     - slice -67.4, top -97.1, flat -101.0
     - not summed; 144, 237 and 815 endpoints failing
     - +10.8, +8.9 and +8.9 (FF)
     - 0
     - 0
     - as run 024
     - the grade's worst path groups and causes
   * - `026 <026_grade_1ghz.rst>`_
     - 2026-12-27
     - slice, 1 GHz grade of the base outline, after its ECO
     - whole sign-off run
     - +54.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 51.8%; 23,414 cells, 621 hold cells, 3.61% SLVT
     - SIGNOFF PASS at 1.000 ns
   * - `026 <026_grade_1ghz.rst>`_
     - 2026-12-27
     - top, 1 GHz grade, attempts 1 to 4
     - post-route ECO and flat timing
     - flat +39.9, +4.6, +7.8, +36.8 and -3.0
     - 0, 0, 0, 0 and -
     - flat +2.3, -0.5, +8.8, +8.8 and -10.4
     - 0
     - 0
     - 3,565, 1,240, 1,864, 1,245 and 1,388 hold cells
     - attempt 3: rings climb the tree, no hold repair at global route
   * - `026 <026_grade_1ghz.rst>`_
     - 2026-12-27
     - top, 1 GHz grade, after its ECO
     - whole sign-off run
     - +87.8 (flat +36.8)
     - 0
     - +5.1 (FF; flat +8.8)
     - 0
     - 0
     - 77.5%; 22,039 cells, 1,245 hold cells, 3.84% SLVT
     - SIGNOFF FAIL on ir alone, listed as a tool: row
   * - `027 <027_release_1_1.rst>`_
     - 2026-12-27
     - both levels in both outlines and the 1 GHz grade, clean checkout of ``54751b5``, then ``--release`` for the grade
     - ``make signoff`` and release runs
     - as runs 024 and 026
     - 0
     - as runs 024 and 026
     - 0
     - 0
     - as runs 024 and 026
     - release 1.1; every recorded figure reproduced, 44 of 44 steps passed
   * - `028 <028_eco1_crossed_reject.rst>`_
     - 2026-12-27
     - engineering change 1 on the routed slices of both outlines and the grade, the released tops on them
     - ECO (change and post-route timing), whole sign-off of each level
     - slice +48.3 / +58.5 / +54.8, flat +18.8 / +38.3 / +37.5
     - 0
     - slice +10.7 / +4.3 / +8.5, flat +9.5 / +13.3 / +8.8
     - 0
     - 0
     - 101 / 101 / 105 cells added, 51.9% / 55.1% / 51.9%
     - the change by ECO on the released databases; slices SIGNOFF PASS
   * - `029 <029_release_1_2.rst>`_
     - 2026-12-27
     - the released layouts and the three changed builds, clean checkout of ``9a78b47``, then ``--release`` for each changed configuration
     - ``make signoff`` and release runs
     - as run 028; tops as released
     - 0
     - as run 028; tops as released
     - 0
     - 0
     - as run 028
     - release 1.2; 66 of 66 steps passed, released layouts equal byte for byte
   * - `030 <030_spare_cells.rst>`_
     - 2026-12-27
     - spare islands on the release 1.2 layouts of both levels, both outlines and the grade
     - spare stage (no timing ECO), whole sign-off of each slice
     - slice +48.3 / +58.3 / +54.8, flat +18.8 / +38.2 / +37.5
     - 0
     - slice +10.7 / +4.3 / +8.5, flat +9.5 / +13.3 / +8.8
     - 0
     - 0
     - 426 / 392 / 392 slice spares, 52.1% / 55.3% / 52.1%
     - islands derived from each layout; slices SIGNOFF PASS, every slack within 1.4 ps of release 1.2
   * - `031 <031_release_1_3.rst>`_
     - 2026-12-27
     - the released layouts, the change 1 builds and the three spare builds, clean checkout of ``916f560``, then ``--release`` for each spare configuration
     - ``make signoff`` and release runs
     - as run 030; top +101.8 / +119.5 / +88.0
     - 0
     - as run 030; top +11.6 / +14.3 / +5.1
     - 0
     - 0
     - 573 / 607 / 556 top spares
     - release 1.3; 83 of 83 steps passed, earlier layouts equal byte for byte
   * - `032 <032_landing_disk_and_ir_retry.rst>`_
     - 2026-12-27
     - landing check after a failure on a full disk, then the ir item alone on every top
     - landing check; ``signoff run --only ir``
     - as run 031
     - 0
     - as run 031
     - 0
     - 0
     - as run 031
     - landing check 32 of 32 in 20 min at 1.2 GB; ir as in every ``tool:`` row; spare exemptions by name with a bad input; clean ``make signoff`` of ``f7d3c2f`` 84 of 84
   * - `033 <033_release_1_4.rst>`_
     - 2026-12-28
     - both levels of the three builds, laid out anew from the RTL of engineering changes 1 and 2
     - whole sign-off of every level, own checks, clean ``make signoff``
     - slice +108.0 / +54.2 / +62.6, top +101.6 / +124.5 / +45.2, flat +64.4 / +46.8 / +4.3
     - 0
     - slice +6.5 / +9.7 / +10.2, top +7.3 / +9.9 / +9.7, flat +8.2 / +9.5 / +0.8
     - 0
     - 0
     - 52.07% / 55.82% / 52.12%, no spare islands
     - release 1.4; slices SIGNOFF PASS, tops open on ir (``tool:``); ``scan_en`` timed in shift; grade top view 13.3 ps off flat
   * - `034 <034_grade_top_view.rst>`_
     - 2026-12-28
     - the tops' Liberty views of the three builds, written again from the layouts of release 1.4
     - views and view check, clean ``make signoff``
     - as run 033
     - 0
     - as run 033
     - 0
     - 0
     - as run 033
     - release 1.4.1; view error from gates whose inputs the model took as switching together; views pass at +6.38 / +5.74 / +6.36 ps; clean ``make signoff`` 52 of 52
