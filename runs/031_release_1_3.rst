031 Release 1.3: clean-checkout rebuild with the spare cells, and release runs
===============================================================================

Commit ``916f560`` was cloned into an empty folder outside the project
(``/var/cache/cordoba/release13``, no build folder and no locked limits
beside it) and rebuilt with ``make signoff``, with
``SIGNOFF_RECORD_TOP=--record`` in the environment, so that the first whole
runs of the three spare tops wrote their figures to the clone's
``runs/signoff.csv``. The spare slices had been recorded in run 030, so
their runs here were held to those figures.

The run rebuilt the released layouts and the builds of engineering change 1
from their sources with the released scripts. Every routed DEF of those
variants (``base``, ``late`` and ``1ghz_eco``, and the three ``*_eco1``, at
both levels) equals the one of the build of runs 028 to 030 byte for byte,
and so do the three spare slices' DEF files. It then built the spare
islands of both levels, signed the spare builds off and ran the own checks.
Every step passed, in 90 minutes::

   === spare_reach_bad: PASS (20 s)
   === spare_images: PASS (29 s)
   === spare_ir_total: PASS (3 s)
   failed steps: none
   83 passed, 0 failed

.. list-table:: Whole sign-off runs of the spare builds inside ``make signoff``
   :header-rows: 1

   * - Run
     - Verdict as printed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``mqa_slice_spare-base``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +48.3
     - +10.7
     - 51.05
   * - ``mqa_slice_spare-late``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +58.3
     - +4.3
     - 50.74
   * - ``mqa_slice_1ghz_spare``
     - SIGNOFF PASS, 29 passed, record 17 of 17
     - +54.8
     - +8.5
     - 56.30
   * - ``cordoba_mqa_spare-base``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +101.8
     - +11.6
     - 227.5
   * - ``cordoba_mqa_spare-late``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +119.5
     - +14.3
     - 226.2
   * - ``cordoba_mqa_1ghz_spare``
     - SIGNOFF OPEN, 28 passed, open: ir (recorded)
     - +88.0
     - +5.1
     - 250.0

The excerpts are in ``signoff/reports/`` (``*_spare*.txt``; the slices'
runs of this rebuild are the ``*_clean.txt`` files). The ir item of each top
reads the slice's node as before::

   fail drop/VDD: 3.2736 % (at most 2), 22.9 mV at u_slice2 (94.77, 58.326)
   fail drop/VSS: 2.8601 % (at most 2), 20 mV at u_slice1 (293.49, 229.38)

and the late outline reads 3.92% (VDD, ``u_slice0``) and 3.00% (VSS,
``u_slice3``), the grade 3.61% and 3.15%. ``make spare-ir-total`` gives:

.. list-table::
   :header-rows: 1

   * - Build
     - VDD: slice, top's own, total
     - VSS: slice, top's own, total
   * - Base
     - 0.231%, 1.272%, 1.503%
     - 0.233%, 1.276%, 1.509%
   * - Late
     - 0.231%, 1.500%, 1.731%
     - 0.233%, 1.317%, 1.550%
   * - Grade
     - 0.261%, 1.281%, 1.542%
     - 0.263%, 1.349%, 1.612%

Top timing against release 1.2
------------------------------

Release 1.2 figures are those of run 029. Every figure is the worst slack in
ps, release 1.2 / release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late
     - Grade
   * - func setup SS
     - 101.37 / 101.80
     - 119.55 / 119.55
     - 87.75 / 88.00
   * - func setup TT
     - 256.14 / 256.41
     - 267.46 / 267.46
     - 170.53 / 171.08
   * - func setup FF
     - 329.70 / 329.83
     - 331.89 / 331.74
     - 208.61 / 208.83
   * - func hold SS
     - 29.14 / 29.14
     - 24.19 / 24.19
     - 24.33 / 24.33
   * - func hold TT
     - 19.35 / 19.35
     - 17.74 / 17.74
     - 15.67 / 15.67
   * - func hold FF
     - 11.56 / 11.56
     - 14.25 / 14.25
     - 5.09 / 5.09
   * - shift setup SS
     - 6999.71 / 6999.71
     - 6888.64 / 6888.64
     - 6932.90 / 6932.90
   * - shift hold, every corner
     - as func
     - as func
     - as func
   * - largest move
     - 0.43
     - 0.15
     - 0.55

The tops' ``frozen`` and ``goals`` items passed: 540 / 572 / 524 cells
added against bounds of exactly that, none removed, moved or resized, and
102 / 107 / 78 nets routed again against 165 / 175 / 160. The stage reports
of this rebuild list 92 / 98 / 68 nets with new wiring at the top, 59 / 63 /
36 of them start nets that the router moved, and 43 / 41 / 42 in the
slices, 19 / 19 / 20 of them moved.

Own checks
----------

In all three builds the scan flush through every chain gives the chains of
release 1.2 (chains 0, 4, 8 and 12 1,512 flops and true, 2, 6, 10 and 14
1,514 and true, the other slice chains 1,513 and complement, 16 2,391 and
complement, 17 and 18 2,392 and true, 19 101 and complement), and counts 30
tied spare flops in the base slice and 37 at the top apart. The clock check,
the SLVT share (3.61% in the grade's slice and 3.74% at its top, none in the
other builds), flat timing and the flat budgets in both modes at both
corners, the floorplan check of each spare slice, the island reach check of
both levels and its two bad inputs, the four-state reset of the patched RTL,
the bench at more seeds, the pin rule and the IR sum all passed.

Release runs
------------

Each spare configuration was then run with ``--release`` on the layouts of
run 030 in the project's build, which this rebuild had reproduced byte for
byte. The top runs read the slices' reports of run 030 for their levels
check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict as printed
   * - ``mqa_slice_spare``, base
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - ``mqa_slice_spare``, late change
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - ``mqa_slice_1ghz_spare``
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - ``cordoba_mqa_spare``, base
     - SIGNOFF FAIL, 30 passed, failed: ir; record 18 of 18
   * - ``cordoba_mqa_spare``, late change
     - SIGNOFF FAIL, 30 passed, failed: ir; record 18 of 18
   * - ``cordoba_mqa_1ghz_spare``
     - SIGNOFF FAIL, 30 passed, failed: ir; record 18 of 18

A release run allows nothing open, so the tops' ir item, which the other
runs leave open on its ``tool:`` row, fails them there. Every other check of
the tops passed. Two of the slices' release runs were first killed by the
kernel when memory ran out, while the clean-checkout run's last top run and
CI shared the machine. They were started again and passed.


Sign-off runs of the change 1 builds
------------------------------------

The sign-off runs of the builds of engineering change 1 moved from ``make
signoff`` to ``make signoff-eco1``, which ran once on the clone after
``make signoff``, on the change 1 layouts that it had rebuilt byte for byte.
All 17 of its steps passed::

   === eco1_ir_total: PASS (1 s)
   failed steps: none
   17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict as printed
   * - ``mqa_slice_eco1-base``, ``-late``, ``mqa_slice_1ghz_eco1``
     - SIGNOFF PASS, 29 passed, record 17 of 17 each
   * - ``cordoba_mqa_eco1-base``, ``-late``, ``cordoba_mqa_1ghz_eco1``
     - SIGNOFF OPEN, 29 passed, open: ir; record 18 of 18 each

Every recorded figure of release 1.2 was reproduced. Flat timing of the
change 1 builds read +18.81 / +9.45 ps (base), +38.27 / +13.27 ps (late)
and +37.53 / +8.82 ps (grade), as in run 029, and ``make eco1-ir-total``
1.50 / 1.51%, 1.73 / 1.55% and 1.54 / 1.61%. The pin table, the scan flush
through every chain, the SLVT share, the clock check and the floorplan check
of each change 1 build passed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``736c932`` with an empty home folder passed
all 32 steps in 19 minutes, with the machine otherwise idle. An earlier run
on ``10598af`` passed the same 32 steps in 29 minutes while sign-off runs
shared the machine. Later commits change only run records and the README.
