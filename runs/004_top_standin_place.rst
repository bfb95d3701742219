004 Top placed on a stand-in slice abstract
===========================================

The top was first placed before a placed slice existed, on a stand-in
abstract of ``mqa_slice``. The stand-in had the slice's ports on M5 along
its south edge, the first planned outline (178.2 x 110.16 um, and 178.2 x
102.6 um for the late change) and a flat timing model with 150 ps from clock
to output, 120 ps setup and 15 ps hold at every pin. The die was the plan's
first outline, 420 x 280 um, and 420 x 263.2 um for the late change. Both
runs went through synthesis, floorplan, grid, pins and global placement, then
the timing report and the floorplan check.

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 420.000 280.000 ) um
   number instances in verilog is 15580
   worst slack max 23.62
   worst slack min -20.47
   tns max 0.00

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Late change
   * - worst setup slack, slow corner
     - +23.6 ps
     - +88.3 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, before repair
     - -20.5 ps
     - -20.2 ps
   * - global placement overflow
     - 0.0997
     - 0.0992
   * - core utilization, slices counted as macros
     - 75.3%
     - 75.2%
   * - floorplan check
     - 9 of 10 sections pass
     - 9 of 10 sections pass

The worst base path is the replay block's refusal count,
``u_replay.refused_count[15]``, at +23.6 ps. In the late change the event
counters of the register block are worst at +88.3 ps. Hold fails on the
entry inputs, whose minimum input delay is 0 ps, so the port buffer and the
wire to the west port register are all that delays the data. The outline,
macros, channels, pins, routing layers and M7 reservation passed the check in
both outlines. The scan section failed, because the top's own flops were not
yet stitched::

   check_floorplan: scan chains: FAIL: 16 of 20 chains traced, 20 wanted; broken: ['scan_in[16] ends at no output', 'scan_in[17] ends at no output', 'scan_in[18] ends at no output', 'scan_in[19] ends at no output']

Cause and decision
------------------

The first report of this placement failed setup by 277.9 ps, on a path from
``scan_mode`` through the reset and link logic to ``egress_link_up``::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: egress_link_up (output port clocked by clk)
                               -277.9   slack (VIOLATED)

``scan_mode`` is static for a whole test, so the flow constraints now hold it
low and time functional clocking alone, while ``scan_en`` stays free so that
the shift paths still get their hold repair. The run above is the one made
after that change.

.. list-table::
   :header-rows: 1

   * - Base outline
     - ``scan_mode`` timed
     - ``scan_mode`` held low
   * - worst setup slack
     - -277.9 ps
     - +23.6 ps
   * - worst hold slack
     - -20.5 ps
     - -20.5 ps

The hold failures on the entry inputs are left to the hold repair after the
clock tree, since the tree delays the capturing clock and the repair then
sees the real margin. The top's chains 16 to 19 were added with the resize
(commit b154435), and the outline moved to 440 x 293.5 um with the slice
(runs 003 and 005).

Not checked
-----------

The stand-in model has no real timing, so only the paths inside the top mean
anything, and those are estimates with ideal clocks at the slow corner. Clock
tree, hold repair, routing and sign-off did not run. The early sign-off of
the base layout first failed its constraint group because its configuration
gave no budget for the scan ports and for the shift mode. With those budgets
added it passed five groups with the verdict SIGNOFF PARTIAL, and the
configuration was corrected before run 005.

The run used the top constraints, floorplan and pin scripts of commit 8643679
and the make include of commit 851df77, committed a few minutes after it.
