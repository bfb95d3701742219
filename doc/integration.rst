Integration notes
=================

Cordoba-MQA is delivered as one hard block, ``cordoba_mqa``, that holds four
hardened copies of the slice ``mqa_slice`` and the top's own logic. You place
it with its entry ports toward the member port session decoders on the west,
its egress link toward the matching engine on the east, and its AHB-Lite and
scan pins on the north edge. The block is delivered in two outlines, because
the drop-copy recorder to the north may take a strip of the block's north
edge in the next stepping. Both outlines have the same RTL, the same west and
east pins and the same M7 reservation.

Deliverables
------------

Each level has its own set of views for each outline, built by make from a
clean checkout once both levels are routed (``make signoff``, then ``make
views``). The ports, registers and timing rules behind them are specified in
:doc:`interface`. ``OUTLINE`` below is ``base`` or ``late``.

.. list-table::
   :header-rows: 1

   * - View
     - ``cordoba_mqa``
     - ``mqa_slice``
   * - GDS, merged with the slices and macros at the top
     - ``build/flow_top/views_OUTLINE/6_final.gds``
     - ``build/flow_slice/orfs/results/asap7/mqa_slice/OUTLINE/6_final.gds``
   * - LEF abstract
     - ``build/flow_top/views_OUTLINE/cordoba_mqa.lef``
     - ``build/flow_slice/views_OUTLINE/mqa_slice.lef``
   * - Liberty, SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``cordoba_mqa_slow.lib``, ``_typical.lib``, ``_fast.lib`` beside the
       abstract
     - ``mqa_slice_slow.lib``, ``_typical.lib``, ``_fast.lib`` beside the
       abstract
   * - Netlist and SPEF of the routed layout
     - ``6_final.v``, ``6_final.spef`` beside the abstract
     - ``6_final.v``, ``6_final.spef`` beside the GDS
   * - SDC, each mode
     - ``constraints/cordoba_mqa.sdc`` (functional) and
       ``constraints/cordoba_mqa_shift.sdc`` (scan shift)
     - ``constraints/mqa_slice.sdc`` and ``constraints/mqa_slice_shift.sdc``

Each timing view is written in a session of its own with only its corner
loaded, from the routed layout with its extracted wires and built clock
tree, and from constraints without the port driving cells, so that the fast
view keeps the fast clock-to-output. The memories have typical views only,
so every timing figure in the views is an estimate.

The top's abstract leaves the 46 reserved M7 groups open (145.7 um of the
440 um width, over the full height), so that the chip can route its buses
across the block. It is written from the block's own shapes, and the make
target fails if any M7 shape of the abstract reaches into a group.

Outlines
--------

All coordinates are in micrometres from the lower-left corner of the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Late change
   * - Block
     - 440 x 293.5
     - 440 x 275.89
   * - Core
     - (0.864, 1.080) to (439.074, 292.410)
     - (0.864, 1.080) to (439.074, 274.590)
   * - Slice
     - 191.7 x 116.91
     - 191.7 x 108.27
   * - Band between the slice rows (y)
     - 117.99 to 175.5
     - 109.35 to 166.32

The late-change outline gives the drop-copy recorder a strip of 17.61 um
(6% of the base height) along the whole north edge. The south edge, the west
and east pins and the M7 reservation stay where they are. Choose the outline
once the recorder's floorplan is approved. Its netlist is proved equivalent
to the base.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Range
   * - west
     - entries and notices of the four ports
     - 908
     - M4 and M6
     - y 119.07 to 165.24
   * - east
     - egress, link status, credit return and replay request
     - 276
     - M4 and M6
     - y 119.07 to 165.24
   * - north
     - AHB-Lite, scan, clocks and resets
     - 139
     - M5
     - x 193.644 to 202.392
   * - south
     - none
     - 0
     -
     -

The west and east pins stand in the band that is common to both outlines,
y = 117.99 to 166.32 um, 1.08 um inside it at either end. They keep their
exact positions in the late-change outline, so the member port and matching
engine wiring does not change with the outline. The north pins stand in the
channel between the two north slices. In the late-change outline they keep
their x positions and order and move down with the north edge by 17.61 um.
The order of the pins on each edge is given in :doc:`top_floorplan`.

Routing over the block
----------------------

The block routes signals on M2 to M7 and uses M8 and M9 for supply alone.
Over a slice it has only vertical M7. The chip's own buses get a third of the
M7 tracks over the block. M7 tracks lie at x = 0.016 + 0.064t um, 6,875 of
them across the block. In every period of 150 tracks (9.6 um) the first 50 are
reserved, from x = 9.6k to 9.6k + 3.168 um, which gives 46 groups and 2,300
tracks (33.5%). The groups are kept free of signals and supply over the full
height of the block, in both outlines, and the top's LEF will leave them open.
Route your buses over the block on these groups only.

Power
-----

The block's grid ends in M8 and M9 straps over the whole block, 1.6 um wide
at a pitch of 10 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VDD
     - VSS
   * - M8
     - horizontal
     - y = 5 + 10k
     - y = 10 + 10k
   * - M9
     - vertical
     - x = 10k
     - x = 5 + 10k

The drop analysis assumes VDD bumps at (10 + 50i, 15 + 50j) and VSS bumps at
(35 + 50i, 40 + 50j) with 16 um pads, each on an M9 strap of its own supply.
Only pads that lie wholly on the block count, which leaves 54 VDD and 40 VSS
bumps in both outlines. If the chip's bump grid differs, the drop analysis
must be run again on it.

The static IR drop limit of 3% per rail is split between the levels,
because their drops add. The top's grid may drop 2.0% and a slice's own grid
1.0%. The power comes from the sustained workload run on the routed
netlists. The analysis adds the specification's figures for the macros
(3 mW for each 256x128, 1.5 mW for each 128x64 and 6 mW for each 256x256,
84 mW in all) to the power of the macros' own models, so each macro is
charged from both sources and the figures are pessimistic. A slice draws 50.9 mW
(51.2 mW late), of which 28.6 mW is its macros' models, 18.0 mW the added
figures and 4.4 mW its logic. The block draws 226.9 mW (228.2 mW late).

On these bumps the top's own grid drops at most 0.94% on VDD and 1.49% on
VSS (1.12% and 1.51% late), and a slice's grid 0.23%. The sign-off
command's own drop analysis feeds each slice's whole current into the
midpoint of each of the slice's supply pins, so that it runs along several
microns of the slice's M6 pin to the nearest M7 straps, and reads 3.2% to
3.5% there. The slice draws its current along the whole length of each pin. The project's check (``make ir-total``) takes the top's drop from
the top's own nodes of the same analysis and adds the slice's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Note
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - core clock
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles
     -
     - core reset, asynchronous at the pin
   * - ``hresetn``
     - low for at least 8 ``hclk`` cycles
     -
     - fabric reset, asynchronous at the pin

Both resets are asynchronous at the pins and are synchronized inside, so you
need no timing relation between a reset and its clock. They may be asserted
together or alone, in any order. A core reset also takes the egress link
down (see `Matching-engine link`_).

Scan
----

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``.
Chains 0 to 15 run through the slices (slice k on chains 4k to 4k + 3),
chains 16 to 18 through the top's ``clk`` flops, and chain 19 through its
``hclk`` flops. A chain never mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 15
     - ``clk``
     - 1,512 or 1,513
   * - 16 to 18
     - ``clk``
     - 2,391 or 2,392
   * - 19
     - ``hclk``
     - 101

In shift, ``scan_en`` and ``scan_mode`` are high and both clocks run at 10 ns
from the tester, so the longest chain loads in about 24 us. ``scan_mode``
holds the reset synchronizers inactive and opens every clock gate. In
functional operation both must be low.

Matching-engine link
--------------------

Egress runs on credits. The block holds an 8-bit credit count, which is zero
when ``egress_link_up`` rises. The engine then grants its buffer by one
``credit_return`` pulse for each word place and returns one credit for every
word that it receives, new or resent. An engine that returns a credit d
cycles after it receives a word must grant at least d + 8 credits to take one
update per cycle.

A core reset drops ``egress_link_up`` within three cycles of ``rst_n``
falling, and the link comes up again at most 6 cycles after ``rst_n`` rises.
While the link is down, ``credit_return`` and ``replay_request`` are ignored,
and the credit count, the sequence number and the replay ring restart from
zero. The block cannot tell a pulse that the engine sent before the reset
from a new one. The engine must therefore deliver every ``credit_return``
pulse and ``replay_request`` that it sent before it saw the link fall while
the link is still down, and grant its buffer again only after it sees
``egress_link_up`` high. With ``rst_n`` at its minimum length the link is down
for at least 15 cycles, which bounds the engine's delay to the pins.
Otherwise the block can count an old credit on top of the new grant and send
more words than the engine can hold.

Constraints
-----------

The constraints are in ps and fF. Budgets count from the mean clock arrival
at the port registers. Every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Use
   * - ``constraints/cordoba_mqa.sdc``
     - ``func``
     - sign-off and chip timing of the top
   * - ``constraints/cordoba_mqa_shift.sdc``
     - ``shift``
     - sign-off and chip timing of the top in scan shift
   * - ``constraints/cordoba_mqa_flow.sdc``
     - ``func``, ``scan_en`` free
     - synthesis and layout of the top
   * - ``constraints/mqa_slice.sdc``
     - ``func``
     - sign-off of the slice
   * - ``constraints/mqa_slice_shift.sdc``
     - ``shift``
     - sign-off of the slice in scan shift
   * - ``constraints/mqa_slice_flow.sdc``
     - ``func``, ``scan_en`` and ``scan_mode`` free
     - synthesis and layout of the slice

.. list-table:: Top budgets in ``func`` (ps)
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
   * - ``ahb_*``
     - ``hclk``
     - 1,250
     - 1,250

In ``shift`` every data port has 2,500 ps of input or output delay. The paths
from both reset pins and between the two clocks are bounded by the period of
their destination clock and have no hold check. The reasons are given in
:doc:`top_floorplan`.
