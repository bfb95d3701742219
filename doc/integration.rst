Integration notes
=================

Cordoba-MQA is delivered as one hard block, ``cordoba_mqa``, that holds four
hardened copies of the slice ``mqa_slice`` and the top's own logic. You place
it with its entry ports toward the member port session decoders on the west,
its egress link toward the matching engine on the east, and its AHB-Lite and
scan pins on the north edge. The block is delivered in two outlines, because
the drop-copy recorder to the north may take a strip of the block's north
edge in the next stepping. Both outlines have the same RTL, the same west and
east pins and the same M7 reservation. The base outline also comes in a 1 GHz
grade, a drop-in for the same chip floorplan (see `1 GHz grade`_).

Every figure below comes from a make target or script that you can run
again on a new layout. The command that gave a figure is named beside it,
and `Refreshing the figures`_ lists them all. The figures quoted here were
taken on the routed layouts of run 024 (commit ``1683e02``).

Views
-----

Each level has its own set of views for each outline, built from the routed
layouts once both levels are routed (``make signoff``, or ``make views`` on
existing layouts). ``make views`` runs ``slice-views`` and ``top-views`` for
both outlines and the 1 GHz grade and then the pin rule of `Pins`_.
``OUTLINE`` below is ``base``, ``late`` or ``1ghz``. The views stay in the build folder and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``cordoba_mqa``, in ``build/flow_top/views_OUTLINE``
     - ``mqa_slice``, in ``build/flow_slice/views_OUTLINE``
     - Make target
   * - GDS
     - ``6_final.gds``, with the four slices merged
     - ``6_final.gds``
     - ``top-views``, ``slice-views``
   * - LEF abstract
     - ``cordoba_mqa.lef``
     - ``mqa_slice.lef``
     - ``top-views``, ``slice-views``
   * - Liberty, SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``cordoba_mqa_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``mqa_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``top-views``, ``slice-views``
   * - Gate netlist
     - ``6_final.v``
     - ``6_final.v``
     - ``top-views``, ``slice-views``
   * - SPEF, every corner
     - ``6_final.spef``
     - ``6_final.spef``
     - ``top-views``, ``slice-views``
   * - SDC of each mode
     - ``cordoba_mqa_func.sdc``, ``cordoba_mqa_shift.sdc``
     - ``mqa_slice_func.sdc``, ``mqa_slice_shift.sdc``
     - ``top-views``, ``slice-views``

The slice's views are what the top is built and signed off on. You need
them only to time the block flat or to look inside it. Each folder also
holds the files that the views are made from (the constraints
``*_slow.sdc``, ``*_typical.sdc`` and ``*_fast.sdc`` of the Liberty sessions
and the top's abstract before its obstructions are redrawn), and the logs.
You do not need them.

How the views are made
^^^^^^^^^^^^^^^^^^^^^^

Each Liberty view is written in a timer session of its own, with only its
corner's libraries loaded, from the routed layout with its extracted wires
and built clock trees. A session that holds several corners writes the slow
clock-to-output into every view, which would hide hold misses at the chip.
The constraints for the views are the layout constraints without their
``set_driving_cell`` lines, so no driver is counted into the clock port. The
view writer was also seen to give the same view with the drivers left in.
The view's delay arcs carry no derate, so your timer applies its own, while
its setup and hold constraints already hold the 5% derate of the block's
constraints. The load axis of each output table counts the pin's own
capacitance, as the ``capacitance`` attribute of the output pin gives it.

The SDC files are written by the timer from ``constraints/cordoba_mqa.sdc``
and ``constraints/cordoba_mqa_shift.sdc`` on the routed layout. The source
files measure each port budget from the register nearest the mean clock
arrival with a helper of the sign-off command. The written files name that
register directly and need no helper.

The kit's extraction rules hold one model, and the flow extracts with that
model alone, so the one SPEF serves the slow, typical and fast corners. The
sign-off command also uses a single set of rules on this kit. A pair of
scaled copies would invent data that the kit does not give, so no such copy
is delivered. ``top-views`` and ``slice-views`` fail if the rules ever hold
more than one model.

The memories (``fakeram_256x128``, ``fakeregfile_128x64`` in the slices and
``fakeram7_256x256`` in the top) have no layout in the kit. The GDS holds
each of them as an empty cell of the macro's name at its placement, and your
stream-out must fill those cells from the memories' own layouts.

Checks of the views
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Result
   * - Slice LEF and Liberty
     - The top's sign-off runs (``macros``: pins of the LEF, Liberty and
       model agree, supply pins reach the grid; ``levels``: the slice passed
       its own run on the same GDS and RTL; ``corners``)
     - pass in all three builds, on views equal byte for byte to those
       that ``slice-views`` writes from the same layouts
   * - Top GDS
     - The top's sign-off runs (``drc`` and ``lvs``: every wire, via and
       pin of the database is in the GDS), and ``scripts/check_views.py``
     - pass; each of the 4 slice copies holds every shape and instance of
       the slice's own GDS, and the memory cells are empty
   * - Top LEF
     - ``scripts/check_abstract_m7.py`` (no M7 shape in a reserved group)
       and ``scripts/top_abstract.py`` (supply pins)
     - pass; 46 groups, 142.784 um, open over the full height
   * - Liberty of both levels
     - ``scripts/check_views.py``: the fast view's clock-to-output against
       the slow one's, per output
     - top fast at most 0.60 (base), 0.60 (late) and 0.62 (grade) of slow,
       slice 0.55, 0.56 and 0.58
   * - Top Liberty
     - ``make liberty-flat``: every setup, hold and clock-to-output arc of
       the top's ports against flat timing of the same ports with every
       slice copy's netlist and parasitics
     - largest difference +6.38 ps slow and +2.90 ps fast (base), +5.74 ps
       and +2.71 ps (late), +6.36 ps and +1.91 ps (grade), within the limit
       of 10 ps

``make liberty-flat`` reads each view at zero slew at the clock and data
ports and at the constraints' 4 fF output load, gives its delay arcs the 5%
derate, and compares 2,472 arcs at each corner (733 setup, 733 hold and
1,006 clock-to-output arcs). The limit of 10 ps lies below the 25 ps that a
clock port's driver counted into every arc would add. The per-arc tables are
in ``build/flow_top/liberty_flat_OUTLINE/*_compared.tsv``.

The top's timing views time the inputs of each gate one by one, as the
sign-off timer does. The largest differences, at the earliest
clock-to-output of ``ahb_hresp`` and ``ahb_hreadyout``, are where the
router's own flat timing takes one register's signal into two inputs of a
gate as switching together and runs up to 6.4 ps early. Against flat timing
in OpenSTA the slow views agree within 3.45 ps (base), 4.10 ps (late) and
4.69 ps (grade) (run 034). Note that a gate whose inputs switch in the same
instant can be faster than both the views and flat timing.

.. list-table:: Clock-to-output of the views of release 1.4.1 at zero clock slew and no outside load, over the 468 clocked outputs of the top and 281 of the slice (ps, ``check_views.py``)
   :header-rows: 1

   * - View
     - Slow
     - Typical
     - Fast
   * - top, base
     - 523.3 to 773.0
     - 385.5 to 562.5
     - 307.6 to 449.2
   * - top, late change
     - 517.0 to 745.4
     - 380.4 to 536.5
     - 303.7 to 420.8
   * - top, 1 GHz grade
     - 538.3 to 718.2
     - 394.6 to 530.9
     - 313.1 to 425.3
   * - slice, base
     - 335.5 to 518.1
     - 235.1 to 354.3
     - 179.0 to 265.0
   * - slice, late change
     - 349.6 to 531.3
     - 248.3 to 367.5
     - 190.2 to 274.8
   * - slice, 1 GHz grade
     - 307.5 to 537.0
     - 225.5 to 374.8
     - 179.3 to 283.8

Outlines
--------

All coordinates are in micrometres from the lower-left corner of the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Late change
   * - Block
     - 432.224 x 288.1
     - 432.224 x 270.82
   * - Core
     - (0.864, 1.080) to (431.298, 287.010)
     - (0.864, 1.080) to (431.298, 269.730)
   * - Slice
     - 187.812 x 114.21
     - 187.812 x 107.46
   * - Band between the slice rows (y)
     - 115.29 to 172.8
     - 108.54 to 162.27

The late-change outline gives the drop-copy recorder a strip of 17.28 um
(6% of the base height) along the whole north edge. The south edge, the west
and east pins and the M7 reservation stay where they are. Choose the outline
once the recorder's floorplan is approved. Its netlist is proved equivalent
to the base (``make late-eq``).

Pins
----

The west and east pins are identical in both outlines, on the same layers and
at the same coordinates, so the member port and matching engine wiring does
not change with the outline. They stand in the band that is common to both
outlines, y = 117.99 to 166.32 um, 1.08 um inside it at either end. The north
pins keep their x positions and their order in the late-change outline and
move down with the north edge by 17.61 um. There are no pins on the south
edge.

The table is generated from the two top abstracts, and the generator fails if
a pin breaks the rule above. ``make pin-table`` runs that rule after
``make views``. To refresh the table here, run::

    python3 scripts/pin_table.py build/flow_top/views_base/cordoba_mqa.lef \
      build/flow_top/views_late/cordoba_mqa.lef --update doc/integration.rst

West and east pins are listed from north to south, north pins from west to
east. ``x`` of a west pin is 0.042 and of an east pin 439.958.

.. pin table begins

Generated by ``scripts/pin_table.py`` from the top abstracts of both outlines (1323 signal pins, pin centres in um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
     - Base
     - Late change
   * - west
     - ``entry0_valid``
     - 1
     - M4
     - y 161.148
     - same
   * - west
     - ``entry0_data[0:159]``
     - 160
     - M4 M6
     - y 161.104 to 153.276
     - same
   * - west
     - ``entry0_ready``
     - 1
     - M6
     - y 153.232
     - same
   * - west
     - ``notice0_valid``
     - 1
     - M4
     - y 153.180
     - same
   * - west
     - ``notice0_data[0:63]``
     - 64
     - M4 M6
     - y 153.104 to 150.012
     - same
   * - west
     - ``entry1_valid``
     - 1
     - M6
     - y 149.968
     - same
   * - west
     - ``entry1_data[0:159]``
     - 160
     - M4 M6
     - y 149.916 to 142.032
     - same
   * - west
     - ``entry1_ready``
     - 1
     - M4
     - y 141.996
     - same
   * - west
     - ``notice1_valid``
     - 1
     - M6
     - y 141.968
     - same
   * - west
     - ``notice1_data[0:63]``
     - 64
     - M4 M6
     - y 141.900 to 138.832
     - same
   * - west
     - ``entry2_valid``
     - 1
     - M4
     - y 138.732
     - same
   * - west
     - ``entry2_data[0:159]``
     - 160
     - M4 M6
     - y 138.704 to 130.860
     - same
   * - west
     - ``entry2_ready``
     - 1
     - M6
     - y 130.832
     - same
   * - west
     - ``notice2_valid``
     - 1
     - M4
     - y 130.764
     - same
   * - west
     - ``notice2_data[0:63]``
     - 64
     - M4 M6
     - y 130.704 to 127.596
     - same
   * - west
     - ``entry3_valid``
     - 1
     - M6
     - y 127.568
     - same
   * - west
     - ``entry3_data[0:159]``
     - 160
     - M4 M6
     - y 127.500 to 119.632
     - same
   * - west
     - ``entry3_ready``
     - 1
     - M4
     - y 119.580
     - same
   * - west
     - ``notice3_valid``
     - 1
     - M6
     - y 119.568
     - same
   * - west
     - ``notice3_data[0:63]``
     - 64
     - M4 M6
     - y 119.484 to 116.368
     - same
   * - east
     - ``egress_valid``
     - 1
     - M4
     - y 161.100
     - same
   * - east
     - ``egress_data[0:255]``
     - 256
     - M4 M6
     - y 160.976 to 119.532
     - same
   * - east
     - ``egress_link_up``
     - 1
     - M6
     - y 119.376
     - same
   * - east
     - ``credit_return``
     - 1
     - M4
     - y 119.196
     - same
   * - east
     - ``replay_request``
     - 1
     - M6
     - y 119.056
     - same
   * - east
     - ``replay_start[0:15]``
     - 16
     - M4 M6
     - y 118.908 to 116.432
     - same
   * - north
     - ``scan_en``
     - 1
     - M5
     - x 189.804, y 288.058
     - y 270.778
   * - north
     - ``scan_mode``
     - 1
     - M5
     - x 189.852, y 288.058
     - y 270.778
   * - north
     - ``scan_in[0:19]``
     - 20
     - M5
     - x 189.900 to 191.100, y 288.058
     - y 270.778
   * - north
     - ``ahb_hsel``
     - 1
     - M5
     - x 191.196, y 288.058
     - y 270.778
   * - north
     - ``ahb_haddr[0:11]``
     - 12
     - M5
     - x 191.244 to 191.916, y 288.058
     - y 270.778
   * - north
     - ``ahb_htrans[0:1]``
     - 2
     - M5
     - x 192.012 to 192.060, y 288.058
     - y 270.778
   * - north
     - ``ahb_hwrite``
     - 1
     - M5
     - x 192.108, y 288.058
     - y 270.778
   * - north
     - ``ahb_hsize[0:2]``
     - 3
     - M5
     - x 192.156 to 192.300, y 288.058
     - y 270.778
   * - north
     - ``ahb_hburst[0:2]``
     - 3
     - M5
     - x 192.348 to 192.492, y 288.058
     - y 270.778
   * - north
     - ``ahb_hprot[0:3]``
     - 4
     - M5
     - x 192.540 to 192.732, y 288.058
     - y 270.778
   * - north
     - ``ahb_hwdata[0:31]``
     - 32
     - M5
     - x 192.828 to 194.748, y 288.058
     - y 270.778
   * - north
     - ``ahb_hready``
     - 1
     - M5
     - x 194.844, y 288.058
     - y 270.778
   * - north
     - ``hclk``
     - 1
     - M5
     - x 194.892, y 288.058
     - y 270.778
   * - north
     - ``hresetn``
     - 1
     - M5
     - x 194.940, y 288.058
     - y 270.778
   * - north
     - ``clk``
     - 1
     - M5
     - x 194.988, y 288.058
     - y 270.778
   * - north
     - ``rst_n``
     - 1
     - M5
     - x 195.084, y 288.058
     - y 270.778
   * - north
     - ``ahb_hreadyout``
     - 1
     - M5
     - x 195.132, y 288.058
     - y 270.778
   * - north
     - ``ahb_hresp``
     - 1
     - M5
     - x 195.180, y 288.058
     - y 270.778
   * - north
     - ``ahb_hrdata[0:31]``
     - 32
     - M5
     - x 195.276 to 197.196, y 288.058
     - y 270.778
   * - north
     - ``scan_out[0:19]``
     - 20
     - M5
     - x 197.292 to 198.492, y 288.058
     - y 270.778

.. pin table ends

Routing over the block
----------------------

The block routes signals on M2 to M7 and uses M8 and M9 for supply alone.
Over a slice it has only vertical M7. The chip's own buses get a third of the
M7 tracks over the block. M7 tracks lie at x = 0.016 + 0.064t um, 6,754 of
them across the block. In every period of 150 tracks (9.6 um) the first 50 are
reserved, from x = 9.6k to 9.6k + 3.168 um, which gives 45 groups and 4 tracks
of a 46th at the east edge, 2,254 tracks (33.4%). The groups are kept free of signals and supply over the full
height of the block in both outlines. Route your buses over the block on
these groups only.

The top's abstract blocks M1 to M6, M8 and M9 over the whole block and M7
everywhere but in the 46 groups. ``scripts/top_abstract.py`` writes it from
the block's own abstract, the reserved groups that the floorplan blocks and
the M9 straps of the grid, and ``scripts/check_abstract_m7.py`` fails the
target if any M7 shape of the abstract reaches into a group.

Power
-----

The block's grid ends in M8 and M9 straps over the whole block, 1.6 um wide.
Each supply has a strap every 10 um on each layer.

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

The supply pins of the top's abstract are the M9 straps themselves, 43 for
VDD and 43 for VSS, each over the full height of the block
(``top_abstract.py``). You connect the supply from above onto these straps.
M8 lies under the abstract's obstruction.

The drop analysis feeds each supply from bumps of 16 um on a 50 um grid,
VDD at (10 + 50i, 15 + 50j) and VSS at (35 + 50i, 40 + 50j), each on an M9
strap of its own supply. A bump is four feed points on its strap, 2 um and
6 um above and below its centre. The sets are in
``flow/cordoba_mqa/power_sources_base.toml`` and ``_late.toml``, which
``flow/cordoba_mqa/bump_sources.py`` writes.

.. list-table::
   :header-rows: 1

   * - Outline
     - VDD bumps
     - VSS bumps
     - Feed points
   * - base
     - 54
     - 40
     - 376
   * - late change
     - 45
     - 40
     - 340

If your bump grid differs, the drop analysis must be run again on it.

The static IR drop limit of 3% per rail is split between the levels,
because their drops add. The top's grid may drop 2.0% and a slice's own grid
1.0%. The sign-off command's own drop item for the top is open
(``signoff/pending``, a ``tool:`` row): it feeds each slice's whole current
into the midpoint of each of the slice's supply pins and reads 2.9% to 3.9%
at that single node, while the slice draws its current along the whole
length of each pin. ``make ir-total`` stands in for it. It takes the top's
drop from the top's own nodes of the same analysis, holds it to 2.0%, and
adds the slice's drop from the slice's own run.

.. list-table:: Static drop (%, ``make ir-total``)
   :header-rows: 1

   * - Rail
     - Slice
     - Top's own grid
     - Sum
   * - VDD, base
     - 0.231
     - 1.264
     - 1.495
   * - VSS, base
     - 0.233
     - 1.277
     - 1.509
   * - VDD, late change
     - 0.231
     - 1.501
     - 1.732
   * - VSS, late change
     - 0.233
     - 1.318
     - 1.550

The power comes from the sustained workload run on the routed netlists, with
the specification's figures for the macros added to the macros' own models,
so each macro is charged from both sources and the figures are pessimistic.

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

The insertion delay below is what the Liberty views give from each clock port
at zero slew and without derate (``scripts/view_figures.py``). The spread
is that of the late clock arrival over the top's own flops with the
constraints' port driver and derates (``make check-clock``). Your chip's
clock tree balances against the views' figures.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - Outline
     - Corner
     - ``clk``, earliest to latest
     - ``clk``, spread at the top's flops
     - ``hclk``, earliest to latest
     - ``hclk``, spread at the top's flops
   * - base
     - slow
     - 295.6 to 423.5
     - 55.1
     - 120.7 to 145.7
     - 8.3
   * - base
     - typical
     - 229.4 to 328.2
     -
     - 92.9 to 108.1
     -
   * - base
     - fast
     - 191.9 to 275.0
     - 41.7
     - 76.8 to 88.8
     - 5.5
   * - late change
     - slow
     - 276.5 to 389.8
     - 54.1
     - 124.3 to 151.4
     - 4.5
   * - late change
     - typical
     - 214.3 to 301.0
     -
     - 94.7 to 112.4
     -
   * - late change
     - fast
     - 178.2 to 250.9
     - 40.9
     - 77.6 to 91.1
     - 5.4

Both resets are asynchronous at the pins and are synchronized inside, so you
need no timing relation between a reset and its clock. Each clock must run
while its reset is low, for at least the minimum number of its own cycles,
because the synchronizers drive synchronous resets. Bring the block up as
follows:

#. Start ``clk`` and ``hclk`` with ``rst_n`` and ``hresetn`` low.
#. Hold ``rst_n`` low for 16 ``clk`` cycles and ``hresetn`` for 8 ``hclk``
   cycles. The resets may be released in either order.
#. Wait for ``entry{k}_ready`` to rise, at most 8 cycles after ``rst_n``
   rises, before you rely on a core-register access over AHB-Lite. Until
   then such an access may end with ERROR.
#. Grant the egress buffer only after ``egress_link_up`` is high (see
   `Matching-engine link`_).

The resets may also be asserted later, together or alone. A core reset also
takes the egress link down, and a fabric reset leaves the core running.

Scan
----

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``.
Chains 0 to 15 run through the slices (slice k on chains 4k to 4k + 3),
chains 16 to 18 through the top's ``clk`` flops, and chain 19 through its
``hclk`` flops. A chain never mixes the two clocks. The lengths and output
polarity come from the shift simulation through every chain
(``make scan-flush-top``), and are the same in both outlines.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0, 4, 8, 12
     - ``clk``
     - 1,512
     - true
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk``
     - 1,513
     - complement
   * - 16
     - ``clk``
     - 2,391
     - complement
   * - 17, 18
     - ``clk``
     - 2,392
     - true
   * - 19
     - ``hclk``
     - 101
     - complement

.. list-table::
   :header-rows: 1

   * - State
     - ``scan_mode``
     - ``scan_en``
   * - functional
     - low
     - low
   * - shift
     - high
     - high
   * - capture
     - high
     - low

Shift runs at 100 MHz: both clocks come from the tester at 10 ns, so the
longest chain (2,392 flops) loads in about 24 us. ``scan_mode`` holds the
reset synchronizers inactive and opens every clock gate.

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
     - synthesis and layout of the top, and the Liberty views
   * - ``constraints/mqa_slice.sdc``
     - ``func``
     - sign-off of the slice
   * - ``constraints/mqa_slice_shift.sdc``
     - ``shift``
     - sign-off of the slice in scan shift
   * - ``constraints/mqa_slice_flow.sdc``
     - ``func``, ``scan_en`` and ``scan_mode`` free
     - synthesis and layout of the slice, and its Liberty views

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

Estimates and what was not checked
----------------------------------

The memories have typical views only. Every timing figure of the block and
of its views therefore rests on those views with a 10% derate on the
memories, and is an estimate.

These were not checked:

* Crosstalk is analysed by no check of the project or of the sign-off
  command. The router's crosstalk buffering is off at the top, so the nets
  into and over the slices are held only to the slew limit (0.32 ns at the
  slow corner).
* The sign-off command's drop item for the top is open, and
  ``make ir-total`` stands in for it.
* DRC ran on a sample of the block's windows (264 of 1,320 in the base
  outline and 247 of 1,232 in the late one), and 14 rules that stock blocks
  also break were not judged. The memories entered DRC and LVS as black
  boxes with their LEF pins.
* The kit has no antenna rules and no current limits, so neither antennas
  nor electromigration were checked.
* Scan capture, with ``scan_mode`` high and ``scan_en`` low, is not timed as
  a mode of its own. Only ``func`` and ``shift`` are.
* The top's own views (LEF, Liberty, SDC) are checked by the project's
  scripts above only. The sign-off command checks the slice's views where
  the top uses them, and no view of the top.
* The SPEF is the extraction of the kit's single RC model at every corner.

1 GHz grade
-----------

The grade runs ``clk`` at 1.000 ns in the base outline. It is a drop-in for
the base outline in the same chip floorplan: you swap its views for the
base outline's and keep everything else.

What stays the same:

* the die (432.224 x 288.1 um), every signal pin on the same layer and at the
  same place (``make pin-table`` holds the grade's abstract to the base
  outline's), and the pin budgets in picoseconds;
* the routing layers, M2 to M7 for signals and M8 and M9 for supply, and the
  46 reserved M7 groups, open over the full height of the abstract;
* the supply straps and the bump grid of `Power`_, and the IR split between
  the levels;
* the 34 macros and their places, the scan chains, the resets and their
  sequence, the 400 MHz ``hclk`` and the 100 MHz shift clock;
* the RTL and the behaviour at the pins, but for one difference: an AHB
  access to a slice register takes six or seven wait states at 1 GHz,
  against seven at 850 MHz (specification, Register interface).

What differs, with the base outline's figures from run 024 and the grade's
from run 026:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base outline, 850 MHz
     - 1 GHz grade
     - Source
   * - Core clock ``clk``
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
     - constraints
   * - Cells after synthesis, slice and top's own
     - 19,575 and 15,587
     - 19,909 and 15,476
     - sign-off ``size``
   * - Cells placed, slice and top's own
     - 23,234 and 24,084
     - 23,414 and 22,039
     - sign-off, own SLVT check
   * - Hold cells, slice and top
     - 833 and 3,201
     - 621 and 1,245
     - ``make slice-hold-classes``, ``make top-hold-classes``
   * - SLVT share of cells, slice and top
     - 0% and 0%
     - 3.61% (845) and 3.84% (846)
     - own SLVT check
   * - Power of the workload, slice and top (TT)
     - 51.1 mW and 227.6 mW
     - 56.3 mW and 250.1 mW
     - sign-off ``power``
   * - Leakage, slice and top (TT)
     - 1.04 mW and 0.26 mW
     - 1.05 mW and 0.27 mW
     - sign-off ``power``
   * - Setup slack at SS, slice, top and flat
     - +114.6, +101.4 and +86.3 ps
     - +54.8, +87.8 and +36.8 ps
     - sign-off, ``make flat-timing``
   * - Hold slack, slice, top and flat
     - +10.6, +11.6 and +9.5 ps
     - +8.5, +5.1 and +8.8 ps
     - sign-off, ``make flat-timing``
   * - ``clk`` insertion from the top's views, slow and fast
     - 295.6 to 423.5 and 191.9 to 275.0 ps
     - 276.2 to 414.8 and 174.2 to 257.8 ps
     - ``scripts/view_figures.py``
   * - ``clk`` spread at the top's flops, slow and fast
     - 55.1 and 41.7 ps
     - 72.1 and 32.8 ps
     - ``make check-clock``
   * - Clock skew and insertion at SS, slice and top
     - 26.5 and 242 ps, 38.4 and 399 ps
     - 46.0 and 229 ps, 46.4 and 417 ps
     - sign-off ``clocks``
   * - Static IR drop, slice plus top's own grid, VDD and VSS
     - 1.50% and 1.51%
     - 1.54% and 1.61%
     - ``make ir-total``

The grade's views are in ``build/flow_top/views_1ghz`` and
``build/flow_slice/views_1ghz``, built from the layouts after the post-route
ECO (``make signoff`` or ``make views``). The constraints of its modes are
``constraints/cordoba_mqa_1ghz.sdc`` and ``constraints/cordoba_mqa_shift.sdc``,
and its slice budgets are derived in the slice budget document. The late-change
outline has no 1 GHz grade.

Engineering change 1 (release 1.2)
----------------------------------

Release 1.2 adds the crossed-quote reject (notice kind 0, see the
specification's Admission section) to all three released builds by an ECO:
the base and late-change outlines at 850 MHz and the 1 GHz grade. You take
the new slice views and the new GDS of each build, and keep everything else.
The grade stays a drop-in for the base outline.

What changes at the chip:

* the function: a crossed entry gets a notice of kind 0 and stores nothing,
  and ``event_reject_throttle`` and ``COUNT_*`` count throttle rejects
  alone;
* the slice's timing views and layout, and through them the block's GDS and
  Liberty (``build/flow_slice/views_*_eco1`` and
  ``build/flow_top/views_*_eco1``);
* four scan chains, as in the table below;
* power, by less than 0.1% (below). The changed workload draws 5% of its
  entries crossed, and those store nothing, so its power reads 0.01 mW
  lower than the released one; on the released workload the changed slice
  draws 0.03 mW more.

What stays as released: the die, every pin on the same layer and at the same
place (the abstracts of the changed builds equal the released ones, and
``make eco1-pin-table`` holds them to the base outline's pins), the routing
layers, the 46 reserved M7 groups, the bumps and supply points, the resets,
the clocks and the top's own netlist and layout, which the change leaves as
released.

The new flop follows the throttle's reject flop in chain 2 of each slice,
so chains 2, 6, 10 and 14 grow by one flop and change output polarity. The
lengths and polarity come from the shift simulation through every chain of
each changed build (``make eco1-checks``) and are the same in all three.

.. list-table::
   :header-rows: 1

   * - Chains
     - Releases 1.0 and 1.1
     - Release 1.2
   * - 0, 4, 8, 12
     - 1,512 flops, true
     - 1,512 flops, true
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 1,513 flops, complement
     - 1,513 flops, complement
   * - 2, 6, 10, 14
     - 1,513 flops, complement
     - 1,514 flops, true
   * - 16 to 19
     - as in `Scan`_
     - as in `Scan`_

The figures of the changed builds, from the sign-off runs of runs 028 and
029:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base outline
     - Late-change outline
     - 1 GHz grade
   * - Cells added to each slice
     - 101
     - 101
     - 105 (four slew buffers)
   * - Slice power of the workload (TT), released in brackets
     - 51.05 mW (51.06)
     - 50.74 mW (50.75)
     - 56.30 mW (56.31)
   * - Slice setup and hold at sign-off
     - +48.3 and +10.7 ps
     - +58.5 and +4.3 ps
     - +54.8 and +8.5 ps
   * - Top power of the workload (TT), released in brackets
     - 227.5 mW (227.6)
     - 226.2 mW (226.3)
     - 250.0 mW (250.1)
   * - Top setup and hold at sign-off, as released
     - +101.4 and +11.6 ps
     - +119.5 and +14.3 ps
     - +87.8 and +5.1 ps
   * - Flat setup and hold (``make top-eco1-flat``)
     - +18.8 and +9.5 ps
     - +38.3 and +13.3 ps
     - +37.5 and +8.8 ps

Spare cells (release 1.3)
-------------------------

Release 1.3 has the function of release 1.2 and adds islands of spare cells
to the base layers of each level of all three builds, so that a later small
change can be made in metal and vias alone. You take the new views and GDS
of each build (``build/flow_slice/views_*_spare`` and
``build/flow_top/views_*_spare``), and keep everything else.

What stays at the chip:

* the die, every pin on the same layer and at the same place (``make
  spare-pin-table`` holds the abstracts to the base outline's pins), the
  routing layers, the 46 reserved M7 groups, the bumps and supply points;
* the clocks, resets and timing views: every slack at each level and in flat
  timing lies within 2 ps of release 1.2 (see the figures below);
* the scan chains: no spare flop is on a chain, so lengths and polarity are
  those of release 1.2 (`Engineering change 1 (release 1.2)`_).

Islands
^^^^^^^

Each island holds one tie-low cell, one tie-high cell and the spare gates
below, all LVT. Every spare input is tied to the island's tie-low net
``spare_<island>_tie_low``, and every output is open. Cells are named
``spare_<island>_<function>``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells of island ``<island>``
   * - light
     - ``tielo``, ``tiehi``, ``inv_1``, ``inv_2`` (INVx1), ``buf_1``,
       ``buf_2`` (BUFx2), ``nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``,
       ``and2_1`` (AND2x2), ``or2_1`` (OR2x2), ``aoi21_1``, ``oai21_1``,
       ``ao22_1``, ``xor2_1``, ``flop_1`` (SDFHx1)
   * - control
     - a light island's cells, ``flop_2`` (SDFHx1), ``and4_1`` (AND4x1)
       and ``nor4_1`` (NOR4xp75)

Control islands stand beside the registers where control changes land. In a
slice these are ``throttle_config`` (session limits and bucket length),
``throttle_reject`` (reject and crossed flops), ``slot_outcome`` (outcome
event registers), ``notice`` (reject hand-off), ``config_write`` (write
request) and ``config_read`` (read mux). At the top they are
``registers_write``, ``registers_read``, ``merger`` (lane control) and
``egress_credit``. Light islands are named by their grid row and column
(``r2c3``), or ``x<n>`` where one was added to close a gap. Every standard
cell of a level has a spare cell within 30 um along the rows and columns
(``make spare-reach``).

.. figure:: images/slice_spare_base.png
   :width: 100%

   Slice of the base outline, spare islands marked (control red, light blue).

.. figure:: images/top_spare_base.png
   :width: 100%

   Top of the base outline, the top's own islands marked. ``make
   spare-images`` draws both levels of all three builds.

.. include:: spare_islands.inc

The figures of the spare builds, from the sign-off runs of runs 030 and
031, with release 1.2 in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base outline
     - Late-change outline
     - 1 GHz grade
   * - Spare cells, slice and top
     - 426 and 573
     - 392 and 607
     - 392 and 556
   * - Slice utilization
     - 52.1% (51.9%)
     - 55.3% (55.1%)
     - 52.1% (51.9%)
   * - Slice power of the workload (TT)
     - 51.05 mW (51.05)
     - 50.74 mW (50.74)
     - 56.30 mW (56.30)
   * - Top power of the workload (TT)
     - 227.5 mW (227.5)
     - 226.2 mW (226.2)
     - 250.0 mW (250.0)
   * - Slice setup and hold at sign-off
     - +48.3 and +10.7 ps (+48.3, +10.7)
     - +58.3 and +4.3 ps (+58.5, +4.3)
     - +54.8 and +8.5 ps (+54.8, +8.5)
   * - Top setup and hold at sign-off
     - +101.8 and +11.6 ps (+101.4, +11.6)
     - +119.5 and +14.3 ps (+119.5, +14.3)
     - +88.0 and +5.1 ps (+87.8, +5.1)
   * - Flat setup and hold (``make top-spare-flat``)
     - +18.8 and +9.5 ps (+18.8, +9.5)
     - +38.2 and +13.3 ps (+38.3, +13.3)
     - +37.5 and +8.8 ps (+37.5, +8.8)

Using the spares
^^^^^^^^^^^^^^^^

The spares serve a small control change: about 15 gates and one or two
flops in one region, such as a configuration bit with its decode and
read-back term gating a few signals. A data-path change of the size of
engineering change 1, a change to the throttle's window loop, and a change
on a path within 30 ps of its limit need new base layers.

A metal-only change on release 1.3 follows these rules:

* It changes metal and via layers only: M1 to M6 inside a slice, and M1 to
  M7 at the top outside the reserved M7 groups. Its ``[frozen]`` table keeps
  ``base_layers``.
* It uses the spares as placed. No cell moves, and no threshold or size
  changes.
* It lifts only the inputs that it uses from their tie net, and ties an
  unused input of a used gate to the island's tie-low or tie-high cell.
* A used spare flop takes the leaf net of the gated clock that its register
  needs, from an island near that clock gate's registers, and joins a chain
  directly after a flop on the same gated clock. A link between flops of
  different clock gates needs hold delay in shift, which a metal-only change
  cannot add.

Engineering change 2 (release 1.4)
----------------------------------

Release 1.4 mends the stale rule of the specification's Overload and
shedding section: a head that is stale is shed in the cycle in which it is
picked, also right after a pop of its class, and the lowest stale class
goes first. Releases 1.0 to 1.3 judged a new head fresh for one cycle after
each pop of its class, so under overload they dispatched stale quotes while
credit lasted and could shed a higher class first. The change needed four
more age compares in each slice, which no spare island can carry, so both
levels of all three builds were laid out again from the patched RTL (run
033). You take every view of each build anew, from
``build/flow_slice/views_OUTLINE`` and ``build/flow_top/views_OUTLINE`` as
for release 1.1, and keep the chip's floorplan.

What changes at the chip:

* the function of the stale rule, as above; nothing else at the pins;
* every view: GDS, LEF contents inside the outline, Liberty, netlist, SPEF
  and constraints of both levels;
* the shift constraints of the block (``cordoba_mqa_shift.sdc``), which time
  ``scan_en`` with 2,500 ps of the 10 ns period like the other core inputs,
  where release 1.3 held it at 1, so your scan-shift timing of the chip
  should time the scan enable tree to the block's pin;
* spare cells: release 1.4 has none, so a later change to it needs base
  layers (the plan's spare section gives the utilization figures);
* scan chains: the slice's four chains hold 1,513 flops each, the top's own
  chains 16 to 18 hold 2,391, 2,392 and 2,392 and chain 19 holds 101, in
  every build (``make eco2-checks``).

What stays as released: the die, every pin on the same layer and at the same
place (the pin table of `Pins`_ comes out unchanged from the new abstracts,
and ``make pin-table`` holds the grade's to the base outline's), the routing
layers, the 46 reserved M7 groups, the bumps and supply points, the clocks,
the resets and their sequence, and the grade as a drop-in for the base
outline.

.. list-table:: Figures of release 1.4 (run 033), with release 1.3 in brackets
   :header-rows: 1

   * - Figure
     - Base outline
     - Late change
     - 1 GHz grade
   * - Setup slack at SS, slice, top and flat (ps)
     - +108.0, +101.6, +64.4 (+48.3, +101.8, +18.8)
     - +54.2, +124.5, +46.8 (+58.3, +119.5, +38.2)
     - +62.6, +45.2, +4.3 (+54.8, +88.0, +37.5)
   * - Hold slack, slice, top and flat (ps)
     - +6.5, +7.3, +8.2 (+10.7, +11.6, +9.5)
     - +9.7, +9.9, +9.5 (+4.3, +14.3, +13.3)
     - +10.2, +9.7, +0.8 (+8.5, +5.1, +8.8)
   * - ``scan_en`` in ``shift``, setup at the slice and top, hold at the slice (ps)
     - +4,473, +5,651, +48.9
     - +4,498, +6,414, +34.0
     - +4,548, +6,506, +37.8
   * - Power of the workload (TT), slice and top (mW)
     - 50.98 and 227.3
     - 51.17 and 228.2
     - 56.45 and 250.7
   * - Slice utilization
     - 52.07%
     - 55.82%
     - 52.12%
   * - Static drop, VDD and VSS (``make eco2-ir-total``)
     - 1.45% and 1.51%
     - 1.72% and 1.55%
     - 1.68% and 1.61%

The grade's flat margins are thin. Its setup runs from an egress register,
clocked about 90 ps after the mean behind its own gate, through a hold
buffer to ``egress_data[0]``, and its hold from ``entry1_data[108]`` to the
west register. The tops' Liberty views of release 1.4.1 replace those of
release 1.4, whose grade view failed the view check at ``ahb_hresp``
(`Checks of the views`_). Everything else of release 1.4 stands.

Refreshing the figures
----------------------

Run these from the project's root after a new layout. The first also builds
the views.

.. list-table::
   :header-rows: 1

   * - Figures
     - Command
   * - Views, view checks, Liberty against flat, pin rule
     - ``make views``
   * - Pin table of this document
     - ``python3 scripts/pin_table.py build/flow_top/views_base/cordoba_mqa.lef build/flow_top/views_late/cordoba_mqa.lef --update doc/integration.rst``
   * - Clock insertion from the views
     - ``python3 scripts/view_figures.py base=build/flow_top/views_base late=build/flow_top/views_late``
   * - Spread at the top's flops
     - ``make check-clock`` and ``make check-clock CHECK_OUTLINE=late``
   * - Chain lengths and polarity
     - ``make scan-flush-top`` and ``make scan-flush-top CHECK_OUTLINE=late``
   * - Static drop
     - ``make ir-total``, after the whole sign-off runs
   * - Bumps and feed points
     - the ``sources`` lists of ``flow/cordoba_mqa/power_sources_*.toml``, four feed points a bump
   * - Block, core and slice outlines
     - ``DIE_AREA`` and ``CORE_AREA`` of ``flow/cordoba_mqa/config*.mk`` and ``flow/mqa_slice/config*.mk``
   * - Reserved M7 groups, supply pins
     - ``make top-views`` (``check_abstract_m7.py`` and ``top_abstract.py``), and ``make top-check`` for the track share
   * - Island tables and pictures of the spare builds
     - ``make spare-table`` and ``make spare-images``
   * - Sign-off view checks, DRC windows
     - ``report.json`` of each whole sign-off run in ``build/signoff/``
