011 Whole sign-off of both levels in both outlines
==================================================

This run took the layouts of record 006 (slices) and record 010 (tops, chains
by gate group) through the whole sign-off command at both levels and in both
outlines, then through the project's own checks. Each outline's run now has
a name of its own (``mqa_slice-base``, ``mqa_slice-late``,
``cordoba_mqa-base``, ``cordoba_mqa-late``), and each wrote its figures to
``runs/signoff.csv``. The excerpts are in ``signoff/reports/``
(``mqa_slice_base.txt``, ``mqa_slice_late.txt``, ``cordoba_mqa_base.txt``,
``cordoba_mqa_late.txt``).

Attempts that failed
--------------------

* The first whole run of the late slice, under the slice's single name,
  compared its figures with the base's rows and failed record::

     fail core_area_um2: 20112, recorded as 21750 (within 435)

  The configurations now name the run after the outline, and both slice
  runs were made again with ``--record``.
* The first whole runs of both tops gave the slice run's folder as
  ``[[macro]] report``, and power stopped::

     ERROR power        0 of 1 items passed, 661 s
             error run: macro.report: build/signoff/mqa_slice_base is empty or is not a file

  The key takes the report file. Both runs were stopped and made again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, SS (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop
     - Utilization
   * - ``mqa_slice-base``
     - SIGNOFF PASS
     - +85.8
     - +8.9
     - 50.9
     - 0.23%
     - 50.5%
   * - ``mqa_slice-late``
     - SIGNOFF PASS
     - +96.3
     - +7.6
     - 51.2
     - 0.23%
     - 54.6%
   * - ``cordoba_mqa-base``
     - SIGNOFF OPEN, ir
     - +115.1
     - +11.2
     - 228.5
     - see below
     - 78.8%, slices as macros
   * - ``cordoba_mqa-late``
     - SIGNOFF OPEN, ir
     - +86.0
     - +11.5
     - 229.9
     - see below
     - 78.5%, slices as macros

Every check of both tops passed but ir, which stands on the pending list as
a fault of the command (record 009). The top's own nodes and the sum with
the slice's drop, from ``make ir-total``::

   IR total: VDD of the top's own grid drops 0.941% at FILLER_310_1693 (92.8800, 173.0700)
   IR total: VSS of the top's own grid drops 1.521% at u_replay.g_ring[0].u_ring.u_macro (422.4350, 221.1840)
   VDD              0.231     0.941     1.172  PASS
   VSS              0.232     1.521     1.753  PASS
   (late)
   IR total: VDD of the top's own grid drops 1.113% at FILLER_85_1761 (95.9850, 112.0500)
   IR total: VSS of the top's own grid drops 1.534% at u_replay.g_ring[1].u_ring.u_macro (422.4350, 64.7760)
   VDD              0.231     1.113     1.344  PASS
   VSS              0.233     1.534     1.767  PASS

At the top, coverage is 100% of lines and branches and 29 of 30 mutants are
killed. The one survivor changes only when a shed is counted, which the
specification leaves free (see the verification document). The top counts
93,853 cells over all levels after synthesis.

Own checks
----------

All ran on the routed layouts of both outlines (``make project-checks``,
``CHECK_OUTLINE=late``, ``make late-eq``, ``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late
   * - scan shift through every chain
     - 4 slice chains and 20 top chains pass
     - 4 slice chains and 20 top chains pass
   * - four-state reset
     - pass, from unknown and from a random start
     - same RTL
   * - SLVT share
     - 0% at both levels
     - 0% at both levels
   * - flat setup, ``func``, SS (ps)
     - +70.2
     - +45.2
   * - flat hold, both modes (ps)
     - +9.5
     - +8.2
   * - clock insertion at the top's flops, SS, mean and spread (ps)
     - 424.8, 86.1
     - 436.2, 82.6
   * - late netlists equal to the base ones
     - 
     - slice and top proved equal (registers free)
   * - abstract keeps the reserved M7 groups open
     - 46 groups, 145.7 um
     - 46 groups, 145.7 um
   * - floorplan and scan targets of the placed top (``top-check``)
     - 10 of 10 pass
     - 10 of 10 pass

The picture in the README is the routed base top, written by ``make -f
tools/top.mk top-image-routed`` and scaled to 900 px.

The top's clock spread at the slow corner grew from 63 ps (chains by
location) to 86 ps. The widest arrivals are the gated branches of the
merger, and flat timing and sign-off both pass with it.

These runs were made step by step on the working layouts. ``make signoff``
then rebuilt all of them from a clean checkout with the same results
(record 013).
