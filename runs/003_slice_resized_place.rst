003 Resized slice placed in both outlines
=========================================

The slice at ``BUCKETS`` = 12 (19,789 cells) was placed in the enlarged
outlines, 191.7 x 116.91 um for the base and 191.7 x 108.27 um for the late
change. Both runs went through detailed placement, the placement check and
the slice views for the top. The base netlist was also proved equal to the
RTL. A trial clock tree and hold repair was then run on each placed database
with the flow's stock settings, only to measure the area that they add.

.. figure:: ../doc/images/slice_placed.png
   :width: 100%

   Placed base slice. The banks stand against the north edge of the core and
   the port edge faces south. The flow's picture was scaled to 900 px with
   ``scripts/scale_image.py``.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Late change
   * - core
     - 21,750 um²
     - 20,112 um²
   * - cells, taps and macros after placement
     - 10,629 um², 48.9%
     - 10,633 um², 52.9%
   * - after the trial tree and hold repair
     - 11,201 um², 51.5%
     - 11,192 um², 55.6%
   * - worst setup slack, slow corner
     - +101.4 ps
     - +88.9 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, before repair
     - +13.1 ps
     - +10.4 ps
   * - global placement overflow
     - 0.0997
     - 0.0994
   * - scan chains
     - 1,512, 1,513, 1,513, 1,513
     - 1,512, 1,513, 1,513, 1,513

From the placement check of the base and of the late change::

   tns max 0.00
   wns max 0.00
   worst slack max 101.44
   worst slack min 13.05

   worst slack max 88.88
   worst slack min 10.36

The worst base path is now the slice's 32-bit cycle counter (``cycle_count``),
and the throttle's window totals follow at +131.9 ps. In the late change the
worst paths run from ``u_throttle.out_data`` to the write pointers of the
class queues. The placed base netlist was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs removed.

Cause and decision
------------------

The outline follows from the area after the trial, 11,201 um², which needs a
core of 21,540 um² at 52%. The base slice of 3,550 sites by 433 rows gives
21,750 um². The late-change slice keeps the width, so that its pins keep
their places, and loses 32 rows. It is 55.6% after the trial, inside the
56% limit, and one row fewer would have given 55.9%. Both outlines were
adopted, and the top was enlarged around them (run 005).

.. list-table:: Before and after the resize
   :header-rows: 1

   * -
     - Run 002
     - Base
     - Late change
   * - outline
     - 178.2 x 110.16 um
     - 191.7 x 116.91 um
     - 191.7 x 108.27 um
   * - ``BUCKETS``
     - 8
     - 12
     - 12
   * - utilization after placement
     - 54.7%
     - 48.9%
     - 52.9%
   * - worst setup slack
     - +80.1 ps
     - +101.4 ps
     - +88.9 ps

Failed or not checked
---------------------

The trial tree is not a result. It was built with stock settings, and it
failed in two ways that the project's own tree must avoid:

* ``entry_ready`` missed setup by 74.1 ps (base) and 70.0 ps (late change)
  after the tree. It had 190 ps of slack with ideal clocks, and the trial
  charged the tree's latency of about 262 to 288 ps to the output, although
  the slice budgets count from the mean clock arrival at the registers.
* In the base slice, hold repair stopped at its buffer limit after 5,383
  buffers with hold still missed by up to 63 ps, worst in the entry skid
  buffer. The late change closed hold with 5,211 buffers.

::

   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 5383 hold buffers.
   Design area 11201 um^2 52% utilization.

So the area after the trial is an estimate, and the final tree can add more
or less. Routing and sign-off did not run. The early sign-off of both placed
layouts passed its five groups with the verdict SIGNOFF PARTIAL, the best an
early run can give. The late-change netlist was not proved equal to the RTL
or to the base. Timing is at the slow corner with ideal clocks and estimated
wires, and the memory views are typical only, so every timing figure is an
estimate.

The runs were made with the slice scripts that were committed as b154435
(outlines, scan stitching, views) and with the make targets of 88222fa, a
few minutes after the runs. You can repeat the base run with ``make -f tools/slice.mk slice-ci
slice-views``, and the late change with ``make -f tools/slice.mk slice-place
slice-place-check SLICE_OUTLINE=late`` and ``make -f tools/slice.mk
slice-views-late``. The trial tree ran as the flow's own clock-tree stage on
the placed database and has no make target.
