005 Top placed on the first real slice abstract
===============================================

The top was placed in both enlarged outlines, 440 x 293.5 um and
440 x 275.89 um, on the abstract and slow timing view of the placed slice of
the same outline from run 003. Each run went through synthesis, floorplan,
grid, pins, scan swap, global placement and scan stitching, and then through
the timing report and the floorplan check.

.. figure:: ../doc/images/top_placed.png
   :width: 100%

   Placed base top. The band between the slice rows carries the top's logic,
   and the ring macros stand in the east column.

.. figure:: ../doc/images/top_placed_late.png
   :width: 100%

   Placed late-change top, 17.61 um lower. Both pictures are the flow's own,
   scaled to 900 px with ``scripts/scale_image.py``.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Late change
   * - top netlist
     - 15,729 cells
     - 15,694 cells
   * - worst setup slack, slow corner
     - +50.9 ps
     - -46.9 ps
   * - total negative slack
     - 0
     - -122.3 ps
   * - worst hold slack, before repair
     - +19.7 ps
     - +18.8 ps
   * - global placement overflow
     - 0.0995
     - 0.0996
   * - core utilization, slices counted as macros
     - 77.8%
     - 77.4%
   * - floorplan check
     - 10 of 10 sections pass
     - 10 of 10 sections pass
   * - top chains 16 to 19
     - 2,391, 2,392, 2,392, 99
     - 2,391, 2,392, 2,392, 99

From the timing report of the late change::

   worst slack max -46.93
   worst slack min 18.80
   tns max -122.28

   u_slice3/scan_en (mqa_slice)          700.16  747.09  -46.93 (VIOLATED)
   u_slice1/scan_en (mqa_slice)          701.28  742.34  -41.06 (VIOLATED)
   u_slice0/scan_en (mqa_slice)          701.72  723.83  -22.10 (VIOLATED)
   u_slice2/scan_en (mqa_slice)          683.22  695.40  -12.18 (VIOLATED)
   u_replay.refused_count[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.91 1092.62    6.29 (MET)

Cause
-----

In both outlines the worst paths run from the ``scan_en`` pin to the slices'
``scan_en`` pins, through five to seven buffers down the channel and along
the band. The flow constraints gave ``scan_en`` the 470 ps budget of the
entry inputs, and the slice view asks for 361 ps inside the base slice and
441 ps inside the shorter late-change slice, which leaves too little for the
top's wire::

                         470.0  470.0 v input external delay
                        -440.8  700.2   library setup time
                                -46.9   slack (VIOLATED)

The path is not a functional one. ``scan_en`` is held low in ``func`` and
switches only in scan shift, where the clock is 10 ns and the shift
constraints give it 2.5 ns.

The next worst path in the late change is the replay block's refusal count,
at +6.3 ps. It takes about 28 cells in one cycle, from the replay start and
the merger's sequence number through the 16-bit distance to the ring, the
test against the ring and the 16-bit increment of ``u_replay.refused_count``.

Fix
---

The flow constraints (``constraints/cordoba_mqa_flow.sdc``) now give
``scan_en`` no outside delay, so that repair still keeps its tree to the
slices short without taking a functional budget. The timing report was
repeated on the same placements with the corrected constraints. Placement
itself was not run again.

.. list-table::
   :header-rows: 1

   * -
     - Base, as run
     - Base, corrected constraints
     - Late change, as run
     - Late change, corrected constraints
   * - worst setup slack
     - +50.9 ps
     - +53.0 ps
     - -46.9 ps
     - +6.3 ps
   * - total negative slack
     - 0
     - 0
     - -122.3 ps
     - 0
   * - worst path
     - ``scan_en`` to ``u_slice1``
     - ``u_overload.level``
     - ``scan_en`` to ``u_slice3``
     - ``u_replay.refused_count``

With ``scan_en`` out of the way the refusal count limits the late change
with only 6.3 ps in hand, before any clock tree. The planned RTL fix
registers the refusal and counts it a cycle later, which splits the path
after the ring test. The count in the status register then lags the refusal
by one more cycle.

Not checked
-----------

Clock tree, hold repair, routing, drop analysis and sign-off did not run.
Every figure rests on ideal clocks, placement estimates of the wires, the
slice views from a placed but unrouted slice, and typical-only memory views,
so every timing figure is an estimate. The early sign-off of the base layout
passed its five groups with the verdict SIGNOFF PARTIAL. The floorplan check
failed as intended on the base layout with ``entry0_valid`` moved into the
north strip::

   check_floorplan: pin band: FAIL: common band y 117.990 to 166.320 inside this band 117.990 to 175.500; pins outside: ['entry0_valid at y 285.000']

The placement with the corrected constraints and the RTL fix of the refusal
count are the next runs. The runs used the top scripts that were committed as
b154435, before the ``scan_en`` change of that commit, and the slice views of
commit 88222fa. You can repeat them with ``make -f tools/top.mk top-place
top-report top-check TOP_OUTLINE=base`` and ``TOP_OUTLINE=late``.
