007 First routed top on the routed slice
========================================

The top was synthesized again and taken from the floorplan to GDS in the
base outline, on the abstract and the slow and fast timing views of the
routed slice from run 006. The run went through placement, the clock trees
of both clocks with hold repair, global routing to M7 with the chip's third
of M7 blocked, detailed routing, filler cells, the final report and the GDS
merge with the slice's routed GDS. The routed top was then timed flat with
the routed netlist and parasitics of all four slice copies, and went through
one whole sign-off run. The late-change outline was taken through the same
steps on the late slice views, without sign-off.

.. figure:: ../doc/images/top_routed.png
   :width: 100%

   Routed base top, supply straps hidden. The ring macros' inputs run
   north and south from the band along the east column.

Clock tree
----------

The slice view carries its own insertion delay (``max_clock_tree_path``,
212 to 248 ps at the slow corner), and the tree builder balances the top's
registers against it. The slices' clock pins are reached at about 220 ps and
the top's registers at up to 440 ps, so the top's registers are clocked near
the slices' own registers. The tree uses a ``BUFx16f`` root, ``BUFx12f`` buffers and a skew bound of 30 ps, with clock
wires priced as M5 (``flow/cordoba_mqa/cts_prepare.tcl``).

As in the slice, the two ring macros are taken off the clock net before the
tree is built, because the builder would put them on the slices' macro tree.
``cts_repair.tcl`` then gives each ring a ``BUFx12f`` at its clock pin, fed
from the input of the nearest ungated leaf, reads the constraints again so
that the port budgets count from the built tree, and repairs setup and hold.
The nearest ungated leaf lies about 115 um from each ring's clock pin, in
the band, so the feed wire is long.
Flat timing puts the rings 31 ps (slow) and 24 ps (fast) after the mean
register arrival. A feed one level further up changed the hold buffers by
under 2% in the late outline and was not kept.

The hold repair is large. Before it, 2,217 endpoints of the first layout
missed the 10 ps margin, worst the west port registers that take the entry
pins directly::

   [INFO RSZ-0046] Found 2217 endpoints with hold violations.
           0 | ... | -80.490 | -38882.189 | g_west\[3\].u_west.slice_entry_data\[120\]$_DFF_P_/D

These registers stand at the west edge, the far end of the tree from its
root, and the entry pins' minimum delay of 0 ps counts from the mean
arrival. About 4,700 hold buffers went in after the tree and about 3,700 at
global route, and repair at global route added 7,000 buffers for slew on
nets into and over the slices. The routed top therefore has about 36,700
cells against 15,700 synthesized. Traced from the rerun's netlist, its 8,314
hold buffers pad 4,880 register inputs:

.. list-table::
   :header-rows: 1

   * - Inputs padded
     - Count
   * - scan inputs of the merger's input buffers
     - 3,413
   * - data inputs of the west port registers
     - 743
   * - data inputs of the merger's input buffers
     - 263
   * - all others
     - 461

The merger's buffer registers stand behind one clock gate for each slot,
and the chains are stitched by location. The likely cause is scan links
that join two gated branches with different arrivals. Stitching within a
gate's group, or a tighter balance between the gated branches, is the next
step for the hold count. No ring input needed a hold buffer.

Sign-off found two inputs, ``entry1_valid`` and ``entry3_valid``, that meet
an AND gate with no buffer. Port buffering leaves out inputs whose outside
delay the constraints give, and these two feed gates rather than registers.
``global_place_hook.tcl`` now puts a ``BUFx3`` on every input that reaches
anything other than a register, a buffer or a slice, and it found exactly
those two. Timing repair at the tree removed the buffer on ``entry1_valid``
again, so the hook also marks both buffers as not to be touched. The base
top was run again with the fix (the rerun below), and the rerun now stands
in ``build/flow_top/results``. The whole sign-off run was made on the first
layout. On the rerun, ``signoff run signoff/cordoba_mqa.toml --only
electrical`` passed::

   PASS  electrical   13 of 13 items passed, 149 s

Results
-------

Flow figures are at the slow corner for setup and over both corners for
hold, on the flow's estimates before detailed routing and on its one
extracted SPEF after. The slice and ring views are typical only for the
memories, so every timing figure is an estimate.

.. list-table:: Base outline, 440 x 293.5 um
   :header-rows: 1

   * - Stage
     - First layout, setup (ps)
     - First layout, hold (ps)
     - Rerun, setup (ps)
     - Rerun, hold (ps)
     - Other (rerun)
   * - global placement, ideal clocks
     - +51.2
     -
     - +51.2
     -
     - 2 inputs buffered
   * - detailed placement
     - +65.2
     -
     - +66.2
     -
     -
   * - clock tree and repair
     - +73.6
     - +10.0
     - +79.1
     - +9.2
     - 4,771 hold buffers
   * - global route and repair
     - +124.3
     - +10.9
     - +114.7
     - +11.8
     - 3,543 hold buffers, no edge short of tracks
   * - detailed route, fill, final report
     - +126.5
     - +9.2
     - +124.7
     - +9.4
     - 0 router violations, drop 7.2 mV (1.1%)
   * - flat, ``func``
     - +70.2
     - +9.2 (fast)
     - +70.2
     - +9.4 (fast)
     - worst setup inside the slices

Global routing ended with no gcell edge short of tracks. Twelve edges exceed
the capacity that the router keeps after its adjustment, each by one track,
and detailed routing closed them. M7 carries 4.3% of its remaining tracks.
The tightest area is at the east column::

   [INFO GRT-9011] Tightest area (403.6, 125.4) (405.8, 127.7) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Late-change outline, 440 x 275.89 um, with the port fix
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - clock tree and repair
     - +41.1
     - +9.7
     - 4,817
   * - global route and repair
     - +76.9
     - +10.9
     - 5,254
   * - detailed route, fill, final report
     - +91.7
     - +8.0
     - 0 router violations
   * - flat, ``func``
     - +38.7
     - +8.0 (fast)
     -

In the late change the worst flat path ends at the egress output
``egress_data[13]`` (+38.7 ps), against its 640 ps budget.

Flat timing
-----------

``make -f tools/top.mk flat-timing`` links the top's ``6_final.v`` with the
slice's routed netlist, reads the top's SPEF and the slice's SPEF once for
each of ``u_slice0`` to ``u_slice3``, and times both corners with the
slices' memories derated like the ring. It fails on a negative setup or
hold slack and on a missing input, and it was seen to fail on both
(``flat-timing-bad`` gives it 300 ps more setup uncertainty, and it read
-229.8 ps). The run takes about 5 s. On the rerun of the base top::

   flat: func setup, slow corner
   worst slack max 70.23
   u_slice1/u_slot_store.g_bank[1].u_ram.u_macro/wd_in[126] (fakeram_256x128) 1464.24 1394.01   70.23 (MET)
   flat: func hold, fast corner
   u_merger.g_lane[1].g_slot[5].stored[153]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  243.03  252.47    9.43 (MET)
   flat: func paths across the slice boundaries
   u_slice3/u_entry.out_data[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1475.43 1280.00  195.43 (MET)
   u_merger.g_lane[3].g_slot[0].stored[144]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  255.87  293.48   37.61 (MET)

The worst setup path lies inside the slices, at the bank write data, and is
15.6 ps worse than the slice's own sign-off figure (+85.8 ps). Every path
across a slice boundary keeps at least 195 ps of setup and 37 ps of hold.
In ``shift`` the worst setup slack is 6.93 ns, and hold equals ``func``. In
the first layout the mean register arrival over the whole chip is 395 ps
(slow) and 231 ps (fast). The registers on port paths lie within 26.1 ps of
it at the slow corner and 12.5 ps at the fast one, against the 30 ps that
sign-off allows.

Sign-off
--------

The whole run (``signoff run signoff/cordoba_mqa.toml -j 4 --out
build/flow_top/signoff_full``) was made on the first layout. It ran with 4
cores rather than 8, because a flat top of about 140,000 cells is near the
size at which this machine ran out of memory. Its main lines are in
``signoff/reports/cordoba_mqa_first.txt``. Timing, clocks, routing, LVS,
power and drop passed. Sign-off times the slices by their views, and read a
setup slack of +134.5 ps at the slow corner (a 32-bit event count in the
register block) and a hold slack of +8.9 ps at the fast corner (a scan link
in the merger). Six groups failed, and these three on the configuration or
the layout::

   FAIL  structure    4 of 6 items passed, 27 s
           fail constant_output: 73 constant outputs not listed under [[allow]] what = "constant_output": egress_data[239], ...
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ...
   FAIL  crossings    2 of 3 items passed, 224 s
           fail unlisted/func: 77 crossings with no [[crossing]] entry: u_ahb.request (hclk) to u_registers.u_request_sync.first_stage (clk), ...
   FAIL  electrical   12 of 13 items passed, 255 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: entry1_valid, entry3_valid
   SIGNOFF FAIL cordoba_mqa (not signed off): 24 passed; failed: mutants, structure, crossings, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The constant outputs are the zero fields of the egress and notice words, and
the unread inputs are AHB inputs that the slave does not use, such as the
two low address bits and the burst type. Both want
``[[allow]]`` entries with the specification's reason. The crossings are the
AHB request handshake and its held address, data and read data, which want
``[[crossing]]`` entries. The port buffers are fixed in the rerun. The
``levels`` check wants a passing run of the slice's own on the same GDS,
``mutants`` passed its score and wants the pending row removed, and
``record`` wants a recorded run. DRC passed on the 264 windows that the
deck draws of the die's 1,320.

Not checked
-----------

The rerun with the port buffers has not been through a whole sign-off
run. The
late-change top has no sign-off configuration and was not signed off. The
ring feed, the hold buffer count and the west registers' clock arrival are
open work. The GDS of the rerun was not looked at beyond the merge log.
You can repeat the runs with ``make -f tools/top.mk top-synth
top-place top-layout flat-timing TOP_THREADS=8``, adding
``TOP_OUTLINE=late`` for the late change.
