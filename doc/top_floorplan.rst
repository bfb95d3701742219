Top-level floorplan
===================

The top level (``cordoba_mqa``) places four hardened copies of ``mqa_slice``
in two rows of two and runs a horizontal band of its own logic between the
rows. Data enters at the west edge, is registered there, and runs east along
the band to the west end of each slice's band-facing edge. The four dispatch
buses leave from the east end of the same edges and run east along the band to
the merger. The merger's east end, the egress register and the two ring
macros sit in a column at the east edge, where egress leaves at the band's
height. AHB-Lite, scan, clock and reset pins enter at the north edge and come
down the channel between the two north slices to the register block and the
clock root in the band.

The north row is placed R0 and the south row MX, so every slice faces the band
with the edge that carries its ports. Slices route on M1 to M6 and have their
supply pins on M6. Over a slice the top therefore has only M7, which runs
vertically, and M8 and M9, which carry power alone. The late-change outline
is derived now and built from the same scripts as the base.

Outline and placement grid
--------------------------

All coordinates are in micrometres from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Late change
   * - Die
     - 432.224 x 288.100
     - 432.224 x 270.820
   * - Core
     - (0.864, 1.080) to (431.298, 287.010)
     - (0.864, 1.080) to (431.298, 269.730)
   * - Rows of the core
     - 1,059
     - 995
   * - Slice outline
     - 187.812 x 114.210
     - 187.812 x 107.460

The site is 0.054 x 0.270 um. Slices are placed on a grid of 0.432 um in x,
the least common multiple of the site width and the M5 pitch (0.048 um), so
that both the rows and the slice's M5 pins fall on the top's grid. The core
starts at 0.864 um (two grid steps) in x and at 1.080 um (four rows) in y,
and it is 7,971 sites wide. The slice is 3,478 sites wide (187.812 um), and
the base slice is 423 rows high (114.210 um). A ring macro must also have its M4 pins on the top's
M4 tracks (0.012 um plus a multiple of 0.048 um). The floorplan script moves
each ring macro away from the band by whole rows until that holds.

Slices and band
---------------

The slice rows stand against the south and north edges of the core, and the
band takes all rows between them. The west slices stand at the core's west
edge. The east slices stand on the first grid point at least 10.8 um beyond
the west slices, which leaves a channel of 10.908 um, below the 12 um limit.
The die is two slices, the channel and an east column of 44.828 um wide
(432.224 um), and two slices and a band of 57.510 um high with the core margins
(288.1 um), which is 1.5:1. The derivation from the slice's utilization is in
:doc:`plan`.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Base origin
     - Late-change origin
   * - ``u_slice0``
     - north-west
     - R0
     - (0.864, 172.800)
     - (0.864, 162.270)
   * - ``u_slice1``
     - north-east
     - R0
     - (199.584, 172.800)
     - (199.584, 162.270)
   * - ``u_slice2``
     - south-west
     - MX
     - (0.864, 1.080)
     - (0.864, 1.080)
   * - ``u_slice3``
     - south-east
     - MX
     - (199.584, 1.080)
     - (199.584, 1.080)

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Late change
   * - Band (y)
     - 115.290 to 172.800 (57.510 um, 213 rows)
     - 108.540 to 162.270 (53.730 um, 199 rows)
   * - Channels (x)
     - 188.676 to 199.584
     - 188.676 to 199.584
   * - East column (x)
     - 387.396 to 432.224
     - 387.396 to 432.224

The band height is set by wires, not by cells. The top's own logic, merger
buffers included, takes about 3,500 um2 after global placement and its
repair (15,628 cells), and the band and the east column offer about
29,000 um2 of free rows (27,000 in the late-change outline). At the x of the
channel, about 960 signals cross the band from west to east: the two west
slices' dispatch buses (348), the entries and notices of the two east slices
(454) and the configuration and event buses. The band holds 2,097 tracks on
M4 and M6 in the base outline (1,199 and 898), or 1,572 after the global
router's 25% reserve, so the crossing takes about 60% of them. The
late-change band still holds 1,469, so there the crossing takes about 65%.

The channels carry the north pins' wires and the supply only. They hold a
placement blockage, and the tap script drops every row piece narrower than
12 um, so no row is left in them.

Ring macros
^^^^^^^^^^^

The two ``fakeram7_256x256`` macros sit flush with the east edge of the core
at x = 398.034, one above and one below the band, with their pin edge (west)
toward the column's logic. The macro whose instance name sorts first is the
north one. The strip of 10.638 um between the east slices and the macros
keeps its rows (6.638 um after the 2 um halos) for the ring's read and write
logic. Most of that logic stands in the band, in front of the macros' pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Base origin
     - Late-change origin
   * - north
     - R0
     - (398.034, 174.960)
     - (398.034, 166.320)
   * - south
     - MX
     - (398.034, 29.160)
     - (398.034, 20.520)

Pins
----

West and east pins must sit beside the band in both outlines, because over a
slice the top has only vertical M7. The band common to both outlines runs from
y = 115.290 (the top of the base south row) to y = 162.270 (the bottom of the
late-change north row). Pins are placed 1.080 um inside it, from y = 116.370
to 161.190 (44.82 um), on the same tracks in both outlines.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layers
     - Range
   * - west, north to south
     - for k = 0 to 3: ``entry{k}_valid``, ``entry{k}_data[0..159]``,
       ``entry{k}_ready``, ``notice{k}_valid``, ``notice{k}_data[0..63]``
     - 908
     - M4 and M6 in turn
     - y 116.370 to 161.190
   * - east, north to south
     - ``egress_valid``, ``egress_data[0..255]``, ``egress_link_up``,
       ``credit_return``, ``replay_request``, ``replay_start[0..15]``
     - 276
     - M4 and M6 in turn
     - y 116.370 to 161.190
   * - north, west to east
     - ``scan_en``, ``scan_mode``, ``scan_in[0..19]``, AHB inputs, ``hclk``,
       ``hresetn``, ``clk``, ``rst_n``, AHB outputs, ``scan_out[0..19]``
     - 139
     - M5
     - x 189.756 to 198.504
   * - south
     - none
     - 0
     -
     -

The 44.82 um range holds 933 M4 tracks and 700 M6 tracks. The 908 west pins
take 454 of each, so the pins on one layer stand 0.099 um apart on average.
That keeps at least two M4 tracks or one M6 track between neighbours. The
ports of ``u_slice0`` and ``u_slice1`` take the upper half of the range and
those of ``u_slice2`` and ``u_slice3`` the lower half. The north pins lie inside the channel between the
north slices, 1.080 um clear of each slice, where 182 M5 tracks take 139 pins.

In the late-change outline the north pins keep their x positions and order
and move down with the north edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Position
   * - M1, M2
     - horizontal
     - 0.018
     - 0.540
     - on the rows
   * - M5
     - vertical
     - 0.120
     - 5.4
     - from the core's edge
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - from the core's edge
   * - M7
     - vertical
     - 0.544
     - 9.6
     - VDD at x = 5.0 + 9.6k, VSS at x = 7.8 + 9.6k
   * - M8
     - horizontal
     - 1.6
     - 10
     - VDD at y = 5 + 10k, VSS at y = 10 + 10k, die edge to die edge
   * - M9
     - vertical
     - 1.6
     - 10
     - VSS at x = 5 + 10k, VDD at x = 10k, die edge to die edge

The M7 straps sit in the free part of each reserved period (see below), about
1.5 um clear of the reserved group on either side. The slices join the grid
through vias from their M6 supply pins to the M7 straps, and the ring macros
through vias from their M4 supply pins to the M5 straps. The vias between M6
and M7 have a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, since the default via arrays break the rule deck's cut spacing on
those layers. The platform gives M8 and M9 no resistance, so the flow sets
8.4e-3 and 8.9e-3 on them before its final drop analysis.

VDD bumps stand at (10 + 50i, 15 + 50j) and VSS bumps at (35 + 50i, 40 + 50j),
so each supply has a 50 um grid and the two grids are 25 um apart in x and y.
Each 16 um pad has an M9 strap of its own supply under its centre line. A bump is modelled as four feed points on that strap, 2 um and 6 um
above and below the pad's centre. Only pads that lie wholly on the die count.

.. list-table::
   :header-rows: 1

   * - Outline
     - VDD bumps
     - VSS bumps
     - Feed points
     - File
   * - base
     - 54
     - 40
     - 376
     - ``flow/cordoba_mqa/power_sources_base.toml``
   * - late change
     - 45
     - 40
     - 340
     - ``flow/cordoba_mqa/power_sources_late.toml``

Both files are written by ``flow/cordoba_mqa/bump_sources.py`` (for example
``python3 flow/cordoba_mqa/bump_sources.py 432.224 270.82 late``). You give one of
them to the sign-off configuration of its outline as a second entry of
``include``. The static drop limit of the top's grid is 2.0% of the supply, and
the slices keep 1.0% of the 3% budget.

Reserved M7 tracks
------------------

The chip keeps a third of the M7 tracks over the block for its own buses.
M7 tracks lie at x = 0.016 + 0.064t, 6,754 of them across the die. In every
period of 150 tracks (9.6 um) the first 50 are reserved, which makes 45 whole
groups and 4 tracks of a 46th at the east edge, 2,254 tracks (33.4%). Each group is blocked over the full height of the
die, from x = 9.6k to 9.6k + 3.168, for signals and supply alike. The groups
depend only on the die width, so they are the same in both outlines. The
global router also holds back 34% of the remaining M7 capacity, so its plan
leaves a third free where a blockage covers only part of a routing cell.

When the top's abstract is written for chip integration, its M7 obstruction
must leave these groups open.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``mqa_slice``
     - M1 to M6 (the flow's layers M2 to M6)
     - up to M6, pins on M6
   * - ``cordoba_mqa``
     - M2 to M7, M7 only over a slice
     - M1 to M9, M8 and M9 for supply alone

Late-change outline
-------------------

The drop-copy recorder takes 6% of the block height (17.28 um) along the
whole north edge, so the die becomes 432.224 x 270.82 um. The core keeps its
south edge and loses 64 rows. The RTL is unchanged, and the late-change
netlist must be proved equivalent to the base.

The slices keep their width and are reshaped to 187.812 x 107.460 um
(398 rows, 25 fewer), and the band gives up 14 rows, to 53.730 um. With the
band kept at 57.510 um the slices would be 105.570 um high and fill 56.0%.
The slice's own layout gives the utilization of both outlines (cells, taps
and macros over the core).

.. list-table::
   :header-rows: 1

   * - Slice
     - Core (um2)
     - Placed
     - Routed
   * - base, 187.812 x 114.210
     - 20,802
     - 10,627 um2, 51.1%
     - 10,791 um2, 51.9%
   * - late change, 187.812 x 107.460
     - 19,549
     - 10,628 um2, 54.4%
     - 10,757 um2, 55.0%

The band then runs from y = 108.540 to 162.270. West and east pins keep their
exact positions, which lie in the common band, and the north pins move down
with the north edge. The ring macros keep their x and their orientation and
move with the band to y = 166.320 and 20.520.

Scan
----

The slices' 16 chains pass through the top unbroken, since the RTL connects
``scan_in[4k]`` to ``scan_in[4k+3]`` to the chain inputs of ``u_slice``\ k
and its chain outputs to ``scan_out[4k]`` to ``scan_out[4k+3]``. The top's
own flops form chains 16 to 19. The flow swaps every ``DFFHQN`` of the top
for the ``SDFH`` of the same drive after the floorplan, and stitches the
chains after global placement. Both steps are the slice's own
scripts (``flow/mqa_slice/scan_swap.tcl`` and
``flow/mqa_slice/scan_stitch.tcl``), which take the chains of each clock
from ``MQA_SCAN_CHAINS``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 16, 17, 18
     - ``clk``
     - 2,391 to 2,392 each
   * - 19
     - ``hclk``
     - 101

The stitch finds each flop's clock port through clock gates and buffers, so
a chain never mixes the two clocks. The flops of a clock are split into
vertical strips of equal count, and each chain runs away from the north pins
in the west half of its strip and back in the east half. Inside each half
the chain takes the flops behind one clock gate at a time, the gates in the
order of their centres and each gate's flops in a snake
(``MQA_SCAN_ORDER = gate``). A link between two differently gated branches
carries the skew between them into the shift path, and ordered by location
alone those links took 4,152 hold buffers (record 010). A chain never ends
on a synchronizer's first stage. Each chain gets a buffer at each end, and
the tie cells that the RTL leaves on ``scan_out[19:16]`` are removed.

Clock tree and repair
---------------------

The tree is built by ``flow/cordoba_mqa/cts_prepare.tcl`` and
``cts_repair.tcl`` around the flow's tree step. Clock wires are priced at M5,
since the tree runs on M4 to M7. The two ring macros are taken off the clock
net first, because the tree builder would put them on the slices' macro tree.
The slices stay on it, so that the tree is balanced against the insertion
delay that their views carry. The tree has a ``BUFx16f`` root, ``BUFx12f``
buffers and a skew target of 30 ps. Each ring macro then gets a ``BUFx12f`` of
its own at its clock pin, fed from the input of the nearest ungated leaf
buffer, so that it takes its clock with the registers beside it.

The constraints are read again once the tree stands, so that the port
budgets count from the built tree, and timing is repaired in two steps.
Setup is repaired first. Hold repair follows with the HB delay cells
(``HB1xp67`` to ``HB4xp67``) allowed, which the platform otherwise bars with
every other ``xp`` cell. Each entry input needs about 50 ps of hold delay at
the fast corner, which one or two ``HB3xp67`` or ``HB4xp67`` give in place of four
``BUFx2``. They are barred again after the step, so that no port or logic
buffer becomes a delay cell, and the repair at global route uses buffers
alone. The base top carries 3,358 hold cells, 1,533 of them delay cells
(record 022).

The repair after global route fixes slew, capacitance and fanout, but adds
no buffers against crosstalk on the nets into and over the slices. No limit
asks for them, and they took 7,369 buffers in the base outline (record 022).
``scan_mode`` is held low in the flow's constraints, so the timer sees no
slew on its cone, although the pin switches whenever a tester sets it.
``flow/cordoba_mqa/static_test_nets.tcl`` therefore lifts that case analysis
after global route for one repair of slew and load, and sets it again.

Constraints
-----------

The constraints are in ps and fF. ``constraints/cordoba_mqa.sdc`` holds the
functional mode (``func``), ``constraints/cordoba_mqa_shift.sdc`` the scan
shift (``shift``), and ``constraints/cordoba_mqa_flow.sdc`` the layout flow. The
flow file is the functional mode with ``scan_en`` left free, so that the layout
flow also repairs hold on the shift paths. It holds ``scan_mode`` low, because
that pin is static during a test and reaches outputs through the reset and
link logic. The functional file holds ``scan_en`` low as well and then reads
the flow file.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - 1,176 ps
     - 10,000 ps from the tester
     - 35 ps and 8 ps
   * - ``hclk``
     - 2,500 ps, asynchronous to ``clk``
     - 10,000 ps from the tester
     - 35 ps and 8 ps

Every port delay counts from the mean clock arrival at the registers. Every
input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF. Cells
and nets carry a 5% derate early and late, and the ring macro, which has a
typical view only, carries 10%. Figures that rest on it are estimates.

.. list-table:: Functional budgets (ps, minimum 0 throughout)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``entry{k}_valid``, ``entry{k}_data``
     - ``clk``
     - 470
     -
   * - ``entry{k}_ready``, ``notice{k}_valid``, ``notice{k}_data``
     - ``clk``
     -
     - 530
   * - ``egress_valid``, ``egress_data``, ``egress_link_up``
     - ``clk``
     -
     - 640
   * - ``credit_return``, ``replay_request``, ``replay_start``
     - ``clk``
     - 590
     -
   * - AHB-Lite (``ahb_*``)
     - ``hclk``
     - 1,250
     - 1,250
   * - ``scan_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 470
     - 530
   * - ``scan_en``
     - ``clk``
     - 0
     - 
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 1,250
     - 1,250

In scan shift every data port has 2,500 ps of input or output delay, a
quarter of the tester period. The AHB ports and chain 19 are timed against
``hclk`` and all other ports against ``clk``. ``scan_en`` is one of the data
ports there, so its paths to every scan enable are timed with 2,500 ps at the
slow and fast corners. ``scan_mode`` is held at 1. In ``func`` both are held
at 0, and the 0 ps of ``scan_en`` above is the layout flow's, which times the
pin against the core clock so that its tree to the slices stays short.

.. list-table:: Exceptions
   :header-rows: 1

   * - Paths
     - ``func``
     - ``shift``
     - Reason
   * - from ``rst_n`` and ``hresetn``
     - at most 1,176 ps, no hold
     - at most 10,000 ps, no hold
     - Both resets are asynchronous at the pins and only enter two-flop
       synchronizers in each domain.
   * - ``clk`` to ``hclk``
     - at most 2,500 ps, no hold
     - at most 10,000 ps, no hold
     - Every path ends on a synchronizer or on a register that the
       synchronized handshake holds still.
   * - ``hclk`` to ``clk``
     - at most 1,176 ps, no hold
     - at most 10,000 ps, no hold
     - As above.

Each bound is no longer than the period of its destination clock, and each
leaves out clock latency. The slices are timed at the top by their Liberty
views.

Running the flow and the check
------------------------------

The top's make targets stand in ``tools/top.mk``, which also names the
synthesis and layout programs. Run them from the project's root.
``TOP_OUTLINE`` is ``base`` or ``late``, and ``SLICE_LEF`` and ``SLICE_LIB``
name the slice's LEF and slow Liberty view of the same outline (by default in
``build/flow_slice/views_base`` for the base and ``build/flow_slice/views_late`` for
the late change).

.. code-block:: sh

   make -f tools/slice.mk slice-views slice-views-late   # slice abstracts and timing views of both outlines
   make -f tools/top.mk top-place TOP_OUTLINE=late   # synthesis, floorplan, grid, pins, scan, global placement
   make -f tools/top.mk top-check TOP_OUTLINE=late   # floorplan and scan check of the placed layout
   make -f tools/top.mk top-report top-image         # placed timing, and a picture in build/flow_top/
   make -f tools/top.mk top-check-bad                # the check must fail on tests/cases/north_strip_pin.sed

The check is ``scripts/check_floorplan.py``. It runs in OpenROAD's Python on
a DEF and a flow configuration, for the top or a slice, and prints one line a
section. It fails when a section fails, when a section is missing, or when it
cannot read the layout, a LEF or the configuration.

.. list-table::
   :header-rows: 1

   * - Section
     - Top level
     - Slice
   * - settings
     - routing layers up to M7, die as configured
     - routing layers up to M6, die as configured
   * - utilization
     - reported only
     - cells, taps and macros over the core, 52 to 56% in a layout with its
       clock tree, and 48.1 to 53.8% before it (the tree and hold repair
       add 4 to 8%)
   * - macros
     - 4 slices and 2 ring macros (34 with the slices' 8 each)
     - 4 ``fakeram_256x128`` and 4 ``fakeregfile_128x64``
   * - orientation
     - north row R0, south row MX, ring macros alike and in the east column
     - not judged
   * - channels
     - at most 12 um, no rows or macros inside
     - not judged
   * - pin sides
     - as in the pin table
     - every pin on the south (band) edge
   * - pin band
     - west and east pins inside the common band, which lies inside this
       outline's band, and north pins inside the channel
     - not judged
   * - scan chains
     - 20 chains, each from ``scan_in[i]`` to ``scan_out[i]`` through scan
       flops, buffers and the slices, on one clock, and not ending on a
       synchronizer's first stage
     - 4 chains, alike
   * - routing layers
     - no signal pin or wire above M7, and only supply nets on M8 and M9
     - nothing above M6
   * - M7 share
     - the fixed groups, a third or more of the tracks, over the full height,
       no supply strap on them, and the router's reserve
     - not judged

Results on the placed slice
---------------------------

The flow was run through global placement at 4 threads on both outlines, on
the abstract and slow timing view of the placed slice of the same outline.
Clocks are ideal, the slice view rests on estimated wires and on the
typical-only memory views, and every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Top netlist
     - 15,729 cells, 7,274 registers
     - 15,694 cells, 7,274 registers
   * - Floorplan check
     - 10 of 10 sections pass
     - 10 of 10 sections pass
   * - Worst setup slack after global placement (slow corner)
     - +50.9 ps
     - -46.9 ps
   * - Total negative setup slack
     - 0
     - -122.3 ps
   * - Worst hold slack, before hold repair
     - +19.7 ps
     - +18.8 ps
   * - Global placement overflow
     - 0.100
     - 0.100

The netlists differ because synthesis reads the slice view of its own
outline. In both outlines the worst paths run from the ``scan_en`` pin to the
slices' ``scan_en`` pins, through five to seven buffers. The flow gives
``scan_en`` the 470 ps functional budget at the pin, the top's wire down the
channel and along the band takes 250 to 270 ps, and the slice view asks for
361 ps inside the base slice and 441 ps inside the shorter late-change slice.
The late-change outline missed by up to 46.9 ps there. The path exists only
in the flow's constraints, since ``scan_en`` is held low in ``func`` and is
timed in ``shift`` with 2,500 ps of the 10 ns period, so the flow's
constraints now give ``scan_en`` no outside delay. Timing the same placements again with that change gave
+53.0 ps in the base and +6.3 ps in the late change. The next
worst paths are the overload level (+53.0 ps in the base) and the replay
block's refusal count (+6.3 ps in the late change), whose path runs from the
merger's sequence number through the 16-bit distance to the ring, the ring
test and the 16-bit increment of ``u_replay.refused_count`` in one cycle.

The check failed as intended on the base layout with ``entry0_valid`` moved
into the north strip (``tests/cases/north_strip_pin.sed``), where the pin band
section reported the pin at y = 285.000. Clock tree, routing, drop analysis
and sign-off were not run. The early sign-off run on the placed base top
passed its 5 groups (lock, placement, constrained, exceptions, sdc) with the
verdict SIGNOFF PARTIAL, which is the best an early run gives.
