002 First slice placement at 178.2 x 110.16 um
===============================================

The slice netlist of run 001 at ``BUCKETS`` = 8 was placed in the outline
that the plan first derived, 178.2 x 110.16 um with a core of 19,012 um².
The run went through floorplan, scan swap, global placement, scan stitching
and detailed placement, and then through the placement check and the
equivalence proof that every landing runs.

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 178.200 110.160 ) um
   [INFO IFP-0102] Core area:                        19012.320 um^2
   Design area 10403 um^2 55% utilization.
   worst slack max 80.06
   worst slack min 8.30

Results
-------

Setup was met by 80.1 ps at the slow corner with ideal clocks, and the
placement check passed with four chains of 1,383 or 1,384 flops. The placed
netlist was proved equal to the RTL with ``scan_en`` held at 0. The worst
paths all end in the throttle's window totals, from the stage register
``u_throttle.out_data`` to ``u_throttle.g_session[*].total[19]`` and
``total_after_drop[19]``, through 26 to 29 cells. Most of them are the
carry chain of the 20-bit charge::

   Endpoint: u_throttle.g_session[5].total[19]$_SDFF_PP0_
             0.00    0.00 ^ u_throttle.out_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        8  106.96  106.96 v u_throttle.out_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   86.26  193.21 v _19818_/Y (AND2x2_ASAP7_75t_L)
        1   89.92  283.13 v _19822_/Y (AO33x2_ASAP7_75t_L)

The same path ends::

        2   24.28  970.97 ^ _23502_/Y (AND2x2_ASAP7_75t_L)
        2   10.50  981.48 v _23503_/Y (INVx1_ASAP7_75t_L)
        1   46.34 1027.82 v _23507_/Y (AO33x2_ASAP7_75t_L)
             0.04 1027.86 v u_throttle.g_session[5].total[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                  -1027.86   data arrival time
   ---------------------------------------------------------------
                    80.06   slack (MET)

Cause and decision
------------------

The placed slice filled 54.7% of its core (10,403 of 19,012 um²) before the
clock tree. The eight macros alone take 6,742 um², 35% of that core, and the
standard cells and taps took 3,661 um² against the 3,450 um² that the plan
had estimated. The clock tree and hold repair grew the placed area by 5.4%
in the trial of run 003, which would have taken this slice to about 58%,
over the 52% target and over the 56% that the late-change outline may
reach.

The slice was therefore enlarged to take the final layout, tree and hold
repair included, at 52% (run 003). Timing gave no reason to change the
throttle, and the one-cycle charge loop kept 80 ps in hand.

Not checked
-----------

No clock tree, hold repair, routing or sign-off ran on this layout. Setup and
hold are at the slow corner alone, with ideal clocks and estimated wires. The
memory views are typical only, so every timing figure is an estimate.

The run used the slice layout scripts and constraints of commit af72629 and
the make include of commit 29a529e, both committed just after it.
