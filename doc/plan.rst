Cordoba-MQA plan
================

Cordoba-MQA admits mass-quote entries from the four member ports of the
options exchange gateway, throttles each session, coalesces replacements of
quotes that are still pending, and sends one sequenced update per core cycle
to the matching engine. It is built in ASAP7 at 850 MHz as four identical
hardened slices and a top level. Each slice (``mqa_slice``, instances
``u_slice0`` to ``u_slice3``) serves one member port. It throttles the
port's eight sessions, stores their quotes in a coalescing store and
dispatches them by priority class. The top (``cordoba_mqa``) merges the four
dispatch streams, stamps the global sequence number, drives the egress link,
keeps the replay ring and holds the registers behind AHB-Lite.

You find the ports and registers in :doc:`interface`. This plan gives the
structure behind them and derives the sizes, and it follows the interface
specification wherever the two differ.

Units and cell plan
-------------------

The flop counts below follow from the word formats and the unit structure,
with ``BUCKETS`` = 12. They were estimated before the first synthesis, and
the cell plan after the table sets them against its results.

.. list-table::
   :header-rows: 1
   :widths: 8 18 56 10

   * - Level
     - Unit
     - Work
     - Flops
   * - slice
     - entry stage
     - entry register at the slice boundary and a skid buffer of two words
     - 480
   * - slice
     - throttle
     - window compare and charge for 8 sessions, ``BUCKETS`` bucket counters,
       window totals and limits, stage register
     - 2,183
   * - slice
     - slot store
     - 1,024 pending bits, four 256x128 banks, bank arbitration, a two-word
       write buffer for each bank, session versions
     - 2,250
   * - slice
     - class queues
     - four 128x64 two-port macros, each with a prefetched head register and
       its pointers
     - 350
   * - slice
     - dispatcher
     - class choice, staleness and shedding, dispatch credits, bank read,
       4:1 bank select and the dispatch register
     - 370
   * - slice
     - notice unit
     - one notice a cycle from throttle rejects, class-full rejects and sheds
     - 200
   * - slice
     - configuration and events
     - configuration port, event pulses, port registers
     - 80
   * - top
     - west ports
     - entry input registers and notice output registers beside the west edge
     - 900
   * - top
     - merger
     - a buffer for each slice, dispatch credits, round-robin pick, sequence
       stamp
     - 4,880
   * - top
     - egress
     - egress register, link status, credit counter
     - 330
   * - top
     - replay
     - two 256x256 ring macros and the replay engine
     - 60
   * - top
     - overload
     - congestion count and overload level with hysteresis
     - 90
   * - top
     - register block
     - core side of the register crossing, core registers, event counters,
       slice configuration
     - 1,080
   * - top
     - AHB slave
     - AHB-Lite on ``hclk``, ``ID`` and ``STATUS``, fabric side of the
       crossing
     - 110
   * - top
     - resets
     - a synchronizer for each reset in each domain, a reset register beside
       each slice
     - 10

A slice holds about 5,900 flops and the top about 7,460, of which 4,816 are
the merger buffers. The cell plan puts each level next to its flops, as
planned and as synthesized at the slow corner with every register kept. The
synthesized figures are those of the frozen RTL (sign-off run 011), and the
whole design counts logic cells, without tie cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Planned flops
     - Cells after synthesis
     - Registers after synthesis
   * - slice, each of four
     - 19,800
     - 5,900
     - 19,575
     - 6,051
   * - top, own logic and merger buffers
     - 13,000 + 7,000
     - 2,640 + 4,820
     - 15,655
     - 7,276
   * - whole design
     - 99,200
     - 31,060
     - 93,853
     - 31,480

The slice was first planned at 21,000 cells. Synthesis showed that no value
of ``BUCKETS`` reaches that, so the planned size was corrected to the
synthesized one (see `Throttle and pending bits`_). The top was synthesized
with the slices as hard blocks, in the base outline.

The merger buffers came in with the design review (R2) after the 97,000 cells
of the requirements had been set, so the top is compared with 13,000 cells
plus the buffers. Each buffer word is 172 flops and each of the 688 buffer
bits also needs a 7:1 read multiplexer of about three cells, which gives the
7,000. The top's netlist of about 15,700 cells stays well inside that sum.
The design holds 34 macros besides.

Pipeline and latency
--------------------

Cycle *n* ends at clock edge *n*. An entry that transfers at the west pins at
edge 0 is sampled with ``egress_valid`` at the east pins at edge 9.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Unit
     - Work
   * - 0
     - west port
     - entry transfers into the register beside the west edge
   * - 1
     - entry stage
     - entry register at the slice boundary
   * - 2
     - throttle
     - window total of the session compared and charged in one cycle
   * - 3
     - slot store
     - pending bit read and set, bank written or the write buffered, queue
       word written or bypassed into an empty class's head register
   * - 4
     - dispatcher
     - class chosen from the head registers, shed or dispatch decided,
       credit spent
   * - 5
     - slot store
     - bank read and pending clear in the same cycle
   * - 6
     - dispatcher
     - 4:1 bank select into the dispatch register at the slice boundary
   * - 7
     - merger
     - word written into the slice's buffer, which is the top's register on
       the dispatch port
   * - 8
     - merger
     - word picked, sequence number stamped, egress register and ring written
   * - 9
     - egress
     - ``egress_valid`` and the word at the east pins

An uncontended entry therefore leaves after 9 cycles against the limit of
13. The 4 cycles left are kept for register stages that timing may still
need, for example on the long band wires. If you add a stage between the pop
and the merger, or on the credit return to a slice, that credit loop grows by
a cycle and every merger buffer needs one more word.

Two one-cycle loops set the clock of the slice. The throttle reads, compares
and charges the window total of a session in one cycle, so back-to-back
entries of one session see each other. The value that leaves the window at
the next rollover is prepared a cycle ahead, which keeps the loop to one
session multiplexer, one 20-bit compare and one increment. The slot store
reads and sets a pending bit in one cycle, and a clear by a pop in the same
cycle is bypassed into that read. The pending bits are split by bank and
placed beside their bank to keep this loop short.

A pop, for dispatch or for a shed, reads the bank in the same cycle as it
clears the pending bit, and the read always wins its bank. An entry write
that meets it waits in the two-word write buffer of that bank, and a read of
a slot with a buffered write takes the youngest buffered word. The entry
stage stalls only when that buffer is full or a reject waits for the notice
port. A head register is refilled from its macro, or from the word written in
the same cycle when the macro holds no older word. A shed needs a free notice
slot instead of a dispatch credit, and its notice carries the version read
with the clear.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Ports
     - Count
     - Wrapper
     - Use
     - Power for IR
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - single
     - 16
     - ``mqa_bank_ram``
     - coalescing banks, four a slice
     - 3 mW
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one write, one read
     - 16
     - ``mqa_queue_ram``
     - class queues, four a slice
     - 1.5 mW
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - single
     - 2
     - ``mqa_ring_ram``
     - retention ring
     - 6 mW

The 34 macros cover 32,550 um², 25% of the base die and 27% of the
late-change die. The IR analysis charges them 84 mW on top of their own
model's power (:doc:`integration`). Read data is registered
and valid in the cycle after the read. A single-port macro is never read and
written in the same cycle. A read of the two-port macro at the address
written in the same cycle returns the old word, which is why a head register
takes the written word directly. All signal pins are on the left edge on M4.
The platform ships no usable model of these macros, so the project keeps its
own behavioral models with the pins of the LEF.

The Liberty views of all three macros are typical only. Timing derates them
by 10% on top of the 5% OCV, and every figure that rests on them (macro
timing, macro power and the IR drop) is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - slices and the core logic of the top
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - AHB-Lite slave and the fabric side of the register crossing

Timing is closed at SS (0.63 V, 100 C) with 5% OCV and at FF for hold, with
35 ps of setup and 8 ps of hold uncertainty. The mode ``func`` has
``scan_en`` and ``scan_mode`` low. The mode ``shift`` has ``scan_mode`` high,
``scan_en`` timed as a data input, and both clocks from the tester at 10 ns,
and ``scan_mode`` holds the synchronizer
outputs inactive and opens every clock gate through its test enable.

The base outline has a 1 GHz grade, in which ``clk`` runs at 1.000 ns. It
keeps the RTL, the pipeline and its latency, the floorplan, the pins, the
top's port budgets in picoseconds and every other target above. The slice
budgets of the grade are derived in the slice budget document, and what the
grade changes at the chip is listed in the integration notes.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ``entry{k}_valid``, ``entry{k}_data``
     - west
     - 470 ps input delay
   * - ``entry{k}_ready``, ``notice{k}_*``
     - west
     - 530 ps output delay
   * - ``egress_*``
     - east
     - 640 ps output delay
   * - ``credit_return``, ``replay_*``
     - east
     - 590 ps input delay
   * - ``ahb_*``
     - north
     - 1,250 ps input and output delay

Budgets count from the mean clock arrival at the port registers. Every port
is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF. The slice
port budgets are derived in :doc:`slice_budgets` and the shift budgets in
:doc:`top_floorplan`.

The clock root of ``clk`` sits in the middle of the band, where the clock
pin comes down the channel from the north edge. The tree of the top feeds the
four slice clock pins and the registers of the top, and each slice builds its
own tree from its pin. Every slice port is registered on both sides, so the
two trees only need to agree at those registers. The ``hclk`` tree serves the
AHB slave alone.

Every register bank with an enable is clock-gated through ``mqa_clock_gate``
(ICGx1). A gate in front of a bank with a reset value takes the reset into its
enable, so the bank is reset whether or not it was enabled.

Chains never mix the two clocks. Each slice has 4 chains of 1,512 or 1,513
flops, and the top has 3 chains of 2,391 or 2,392 flops on ``clk`` and one of
101 on ``hclk``, 20 in all. The longest chain loads in about 24 us at 10 ns.

Crossings
^^^^^^^^^

Only the reset copies and one register handshake cross between ``clk`` and
``hclk``. The handshake is a four-phase request and acknowledge with an
``mqa_sync`` in each direction, and it carries every core-register read and
write. Its held address, data and write registers have no reset, so a reset
on one side never changes what the other side may be sampling.

Resets
^^^^^^

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each passes a
two-flop ``mqa_sync`` into its own domain and another into the other domain,
and drives synchronous resets from there, so every flop can be an ASAP7 scan
flop. The core reset reaches each slice through a register beside it.

The minimum lengths in :doc:`interface` are set so that the handshake is idle
when a reset ends. For the core reset, the slowest chain runs from the pin
until the withdrawn request is seen back in the core. It is longest when the
fabric domain takes its copy of the core reset after the slice reset
register, and a copy taken at the pin only shortens it.

.. list-table:: Core reset
   :header-rows: 1

   * - Step
     - Worst case
   * - core synchronizer, up to three ``clk`` edges
     - 3.53 ns
   * - slice reset register, one ``clk`` edge
     - 1.18 ns
   * - core reset into the fabric domain, up to three ``hclk`` edges
     - 7.50 ns
   * - AHB slave withdraws its request, one ``hclk`` edge
     - 2.50 ns
   * - withdrawal into the core domain, up to three ``clk`` edges
     - 3.53 ns
   * - total
     - 18.23 ns, 15.5 ``clk`` cycles

``rst_n`` must therefore stay low for 16 ``clk`` cycles. For the fabric
reset, the request register is cleared and the core must drop its
acknowledge before the slave leaves reset. A core-register access already
taken by the core ends in about six ``clk`` cycles, before the cleared
request arrives, so it does not lengthen the chain.

.. list-table:: Fabric reset
   :header-rows: 1

   * - Step
     - Worst case
   * - fabric synchronizer, up to three ``hclk`` edges, request cleared
     - 7.50 ns
   * - cleared request into the core domain, up to three ``clk`` edges
     - 3.53 ns
   * - core drops its acknowledge, one ``clk`` edge
     - 1.18 ns
   * - acknowledge into the fabric domain, up to three ``hclk`` edges
     - 7.50 ns
   * - total
     - 19.70 ns, 7.9 ``hclk`` cycles

``hresetn`` must therefore stay low for 8 ``hclk`` cycles.

The address-phase register of the AHB slave has no reset and captures
whenever ``ahb_hready`` is high. An access in the first ``hclk`` cycle after
``hresetn`` rises is therefore recorded while the internal reset is still
active, and ``ahb_hreadyout`` is held low until it is served.

A slice leaves reset up to two cycles after the core logic of the top,
because of the register beside it and its own reset register. A
``disp_credit`` pulse that reaches a slice still in reset is lost, and a
slice without credits never dispatches. The merger must start its grant of
seven credits only once the slices are out of reset.

Sizes and margins
-----------------

Entry skid buffer
^^^^^^^^^^^^^^^^^

``entry{k}_ready`` comes from a slice register with no register in the top,
while the west port register sits between the pin and the slice. A word
accepted at the pin reaches the slice one cycle later, and ready falls one
cycle after the slice decides. Take a slice that holds one word and stalls
from then on. Ready stays high for the next cycle, since the slice holds at
most one word, so the pin can transfer in that cycle and in the cycle before,
and both words arrive after the stall has begun. The slice then holds three
words, in its entry register and two skid words. Because ready is high only
while the slice holds at most one word, a third skid word would never fill,
and one entry per cycle passes when nothing stalls.

Dispatch credits and merger buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slice pops for dispatch only while it holds a credit, and the merger
returns the credit when it takes the word from the slice's buffer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the credit or its word is
   * - 4
     - dispatcher pops and spends the credit
   * - 5
     - bank read
   * - 6
     - dispatch register in the slice
   * - 7
     - buffer of the slice in the merger
   * - 8
     - merger takes the word and sends the credit back
   * - 9
     - ``disp_credit`` register in the top
   * - 10
     - ``disp_credit`` register in the slice
   * - 11
     - credit counter of the dispatcher, ready to spend again

A credit is away for 7 cycles, so one slice alone needs 7 credits to pop one
word a cycle. When egress stops, every credited word lands in the buffer, so
each buffer is 7 words deep and the merger grants 7 credits after reset. The
four buffers hold 4 x 7 x 172 = 4,816 flops.

Egress credits
^^^^^^^^^^^^^^

Take an engine that raises ``credit_return`` *d* cycles after the cycle in
which it sees ``egress_valid``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the credit or its word is
   * - 8
     - merger picks the word and spends the credit
   * - 9
     - egress register at the east pins
   * - 9 + *d*
     - ``credit_return`` at the pin
   * - 10 + *d*
     - ``credit_return`` input register
   * - 11 + *d*
     - credit counter, ready to spend again

A credit is away for *d* + 3 cycles, so *d* + 3 credits sustain one word a
cycle. The interface specification asks the engine for *d* + 8, which leaves
five cycles for stages that timing may add on the egress and credit paths.
Resent words spend credits in the same loop. The 8-bit count stops at 255, so
an engine with *d* up to 247 is served at full rate.

Retention ring
^^^^^^^^^^^^^^

The ring keeps the last 512 egress words of 256 bits, 131,072 bits, which
fills exactly two ``fakeram7_256x256``. The word with sequence number *n* is
kept in macro *n*\ [0] at address *n*\ [8:1]. Consecutive words fall in
opposite macros, so the read of the last resent word and the write of the
next new word can share a cycle without a read and a write on one macro. No
new word is written during a replay, and the first read of a replay waits
until the words already on their way to egress have been written. Every word
that the engine has not yet credited back holds a credit, so at most 255 are
in flight, and the ring holds them twice over.

Throttle and pending bits
^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the 8 sessions has ``BUCKETS`` counters of 16 bits, a 20-bit window
total, a 20-bit limit and the 16-bit count of its oldest bucket, prepared for
the next rollover. The timer, ``BUCKET_CYCLES``, the current bucket index
and a rollover flag serve all sessions. A total of 20 bits holds 12
saturated buckets (786,420).

.. list-table:: Throttle state in flops
   :header-rows: 1

   * - ``BUCKETS``
     - Bucket counters
     - Totals, limits, oldest counts
     - Timer and control
     - Total
   * - 4
     - 512
     - 448
     - 35
     - 995
   * - 8
     - 1,024
     - 448
     - 36
     - 1,508
   * - 12
     - 1,536
     - 448
     - 37
     - 2,021

Each bucket adds 128 flops to a slice. ``BUCKETS`` is set to the value in
the accepted range of 4 to 12 whose slice comes nearest to the planned
21,000 cells, and if the count is still off at the end of the range, the
planned size is corrected rather than logic added or removed. Synthesis was
first run at three values.

.. list-table:: Slice synthesis at the slow corner, every register kept
   :header-rows: 1

   * - ``BUCKETS``
     - Cells
     - Registers
     - Cell area (um²)
   * - 8
     - 18,884
     - 5,535
     - 9,538
   * - 10
     - 19,395
     - 5,793
     - 9,634
   * - 12
     - 19,789
     - 6,051
     - 9,730

A bucket costs about 225 cells, (19,789 - 18,884) / 4, against the 270
estimated before synthesis. Even 12, the end of the range, leaves the slice
6% short of 21,000 cells. ``BUCKETS`` is therefore 12 and the planned slice
size is corrected to about 19,800 cells after synthesis. Nothing was added to
make up the difference.

A slice has 8 sessions of 128 handles, so it has 1,024 slots and 1,024
pending bits, 4,096 in the design. The bits are split by bank into four groups
of 256, each beside its bank, so the read-and-set loop of a bank decodes 256
bits and never the whole vector.

Slice outline
^^^^^^^^^^^^^

The slice outline is sized from the placed slice, because the first
estimate of its area fell short. The first placement, at ``BUCKETS`` = 8 in
an outline of 178.2 x 110.16 um (core 19,012 um²), already reached 54.7%
before the clock tree. The macros alone take 6,742 um² of that core, and the
tree and the hold repair still had to be added, so the slice was enlarged.

.. list-table:: Content of a slice, ``BUCKETS`` = 12, base outline
   :header-rows: 1

   * - Content
     - Area (um²)
   * - four banks, 4 x 16.72 x 84.0 um
     - 5,618
   * - four queue macros, 4 x 8.36 x 33.6 um
     - 1,124
   * - standard cells and taps after placement
     - 3,885
   * - total after placement
     - 10,627
   * - clock tree and hold repair
     - 164
   * - total, routed
     - 10,791

The clock tree and its hold repair add little, because the scan chains are
stitched gate group by gate group, the memories are clocked ahead of the
registers that write them, and the slice's inputs carry a minimum budget
(see :doc:`slice_budgets`). About 830 hold cells remain, most of them HB
delay cells.

Top outline
^^^^^^^^^^^

The slices stand in two rows of two, north row R0 and south row MX, so the
ports of every slice face the band between the rows. The width takes the
west core margin, two slices of width W, the channel and the east column,
0.864 + 2W + 10.908 + 44.828 um. The height takes two slices of height H, the
band and the core margins, 2.17 + 2H + 57.51 um. At 1.5:1 the slice must
then be W = 1.5H + 16.46 um wide.

At 52% utilization (cells, taps and macros over the core) the routed slice
needs a core of 10,791 / 0.52 = 20,752 um², or (W - 2.16)(H - 2.16) with the
core margins of 1.08 um. With W = 1.5H + 16.46 that gives H = 114.1 um. On
the rows of 0.27 um and the sites of 0.054 um, the slice is 187.812 x
114.21 um (3,478 sites by 423 rows), and its core of 185.652 x 112.05 um
holds 20,802 um², which the routed slice fills to 51.9%. The die is 432.224
x 288.1 um (1.5003:1, 124,524 um²), and the slice 21,450 um², within the
outline goals of 126,750 and 21,850 um². In the base outline the south row
runs from y = 1.08 to 115.29 um, the band from 115.29 to 172.8 um (57.51 um)
and the north row from 172.8 to 287.01 um.

The channel runs from the west slices to the first point of the 0.432 um
placement grid at least 10.8 um beyond them, which makes it 10.908 um wide,
within the 12 um limit. It brings the AHB, scan, clock and reset pins, 139
signals, from the north edge down to the band.

The east column is 44.828 um wide. Each ring macro (33.25 um wide) stands
flush with the east edge of the core, behind a strip of 10.638 um for the
ring's read and write logic, and the core margin takes the rest. The two
ring macros stand above and below the band with their pins facing west, so
the height of the band at the east edge stays free for the egress register
and the east pins.

The band is sized by its wires and pins, not by its cells. The top's own
logic takes about 3,500 um² after global placement, against some 29,000 um²
of free rows in the band and the east column. The band height follows from
the pin range and the late-change outline below.

Late-change outline
^^^^^^^^^^^^^^^^^^^

The drop-copy recorder takes a strip of 6% of the height along the whole
north edge, 17.28 um of the 288.1 um, so the die becomes 432.224 x
270.82 um, 94.0% of the base height. All four slices are copies of one
hardened block, so both rows take the new slice outline. The slices keep
their width, so that their pins keep their places, and lose 25 rows each, to
187.812 x 107.46 um (core 19,549 um²). The routed late-change slice fills
55.0% of it, within the limit of 56%. The RTL stays unchanged, and the new
netlist is proved equivalent to the base.

The core loses 64 whole rows (17.28 um) to free the strip. The slices give up
50 of them and the band 14, so the band keeps 53.73 um. That is what the
pins need. They take 44.82 um and 1.08 um at either end (see `West and east
pins`_), and the top of the base south row lies 6.75 um above that of the
late-change one, so the late-change band must be 44.82 + 2 x 1.08 + 6.75 =
53.73 um. A late-change slice with the band's height kept at 57.51 um would
be 105.57 um high and fill 56.0% or more.

.. list-table::
   :header-rows: 1

   * -
     - Base outline
     - Late-change outline
   * - die
     - 432.224 x 288.1 um
     - 432.224 x 270.82 um
   * - slice
     - 187.812 x 114.21 um, 51.9%
     - 187.812 x 107.46 um, 55.0%
   * - south row
     - y = 1.08 to 115.29 um
     - y = 1.08 to 108.54 um
   * - band
     - y = 115.29 to 172.8 um (57.51 um)
     - y = 108.54 to 162.27 um (53.73 um)
   * - north row
     - y = 172.8 to 287.01 um
     - y = 162.27 to 269.73 um

The exact edges are set in :doc:`top_floorplan`. AHB, scan, clock and reset
pins move down with the north edge and keep their order.

West and east pins
^^^^^^^^^^^^^^^^^^

Over a slice the top routes only on vertical M7, so a west or east pin must
sit beside the band. West and east pins also keep their exact positions in
the late change, so they are placed only where both outlines have band. That
range runs from the top of the base south row to the bottom of the
late-change north row, y = 115.29 to 162.27 um. The pins stand 1.08 um
inside it, from y = 116.37 to 161.19 um (44.82 um), which holds 933 M4 tracks
and 700 M6 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Share of the 1,633 tracks
   * - west
     - 4 x (1 + 160 + 1 + 1 + 64) = 908
     - 56%
   * - east
     - 1 + 256 + 1 + 1 + 1 + 16 = 276
     - 17%

On M4 alone the west pins would take 43.6 um, 97% of the range, so they are
spread over M4 and M6. The north pins stand in the channel, 1.08 um clear of
each slice, from x = 189.756 to 198.504 um, where 182 M5 tracks take the 139
pins.

M7 reservation
^^^^^^^^^^^^^^

The chip keeps a third of the M7 tracks over the block for its own buses, and
those tracks must be continuous. M7 runs vertically at a pitch of 64 nm, so
the 432.224 um width has 6,754 tracks. In every period of 150 tracks (9.6 um)
the first 50 are reserved, which makes 45 groups of 50 tracks and 4 tracks
of a 46th at the east edge, 2,254 tracks or 33.4%. Each group is blocked over
the full height for signals and supply landings, in both outlines, since the
groups depend only on the width. The abstract leaves them open. The global
router holds back a further share of the remaining M7 capacity, so that its
plan leaves a third free where a blockage covers only part of a routing
cell. Over a slice, which is 187.8 um wide, the top keeps about 1,960 of
2,930 tracks for itself.

IR drop budget
^^^^^^^^^^^^^^

A cell in a slice sees the drop of the top's grid at the slice supply pins
plus the drop of the slice's own grid, so the 3% limit is divided between
them. The top takes 2.0% because its grid carries the current of the whole
block from the bumps, and a slice takes 1.0%. At the 0.7 V of the typical
corner these are 14 mV and 7 mV.

Power plan
----------

A slice has its own grid on M1 to M6 and its supply pins on M6. The top runs
M8 and M9 straps over the whole die and drops through via stacks to the slice
M6 pins and to its own band and column cells. The via stacks avoid the
reserved M7 tracks. VDD and VSS bumps each stand on a 50 um grid, offset by
25 um from each other in x and y. Only a bump whose 16 um pad lies wholly on
the die counts, which leaves 54 VDD and 40 VSS bumps in both outlines. Each
bump is modeled as four feed points on the M9 strap under its pad, 376 in
all.

The IR analysis charges the macros 84 mW (120 mA at 0.7 V) on top of the
power that their own models give on the sustained workload. The rest comes
from that workload run on the final netlist, with clock gating active, and
is not estimated here. Cells are LVT by default, and SLVT is used only where timing
needs it, for at most 32% of the cells, because of the card's leakage budget.

Engineering change 1: crossed-quote reject
------------------------------------------

After releases 1.0 and 1.1 the exchange's rules added a crossed-quote check
at the gateway. The check is made as an ECO on the three released layouts
(the base and late-change outlines at 850 MHz and the 1 GHz grade of the
base outline), not as a new implementation, so that every build keeps one
function and the grade stays a drop-in for the base outline. Release 1.2
carries it. The function is specified in :doc:`interface` (Admission).

Logic
^^^^^

The throttle compares the prices of the entry that it takes, in parallel
with the window compare, and registers the result beside its reject flop.
The reject flop takes the window reject or a crossed entry, and a new flop,
``out_crossed``, holds a crossed entry that no window reject covers. The
slot store then treats a crossed entry as a throttle reject (nothing
stored, a reject notice, the same stall rules), sets notice kind 0 when the
new flop is high, and leaves the throttle event low.

At gate level the change is the compare cone of ``mqa_cross_check`` (a
32-bit magnitude compare, two 24-bit OR reductions and the two gates with
the window reject), one scan flop, and one AND gate in front of each of the
held reject kind's bit 0 (``u_notice.reject_data[0]``) and the throttle
event flop. Synthesis of the new module alone gives 98 cells, so the change
adds 101. The RTL and bench changes are the patches in ``eco/``, which
``make eco1-sources`` applies to a copy of ``rtl/`` and ``tb/``. The
released configurations keep the released sources.

Layout
^^^^^^

The ECO (``make slice-eco1``) starts from the released routed slice of each
outline, rebuilt by make with the released scripts, and runs two stages:

#. ``flow/eco1_change.tcl`` takes the filler cells out, adds the cone, the
   flop and the two gates, connects them by query, places each new cell at
   the centre of the pins it connects to, and legalizes the new cells alone
   with every start cell locked. The new flop takes the reject flop's gated
   clock and scan enable and follows it in its scan chain. Only the nets
   whose pins changed are routed again, incrementally, and the rows are
   filled again.
#. The post-route timing ECO stage (``flow/eco.tcl``) then runs at the
   outline's period, followed by the final report and the GDS merge.

The top's netlist and layout stay as released. ``make top-eco1`` takes the
released routed top and merges it again with the changed slice's layout,
and the top is timed and signed off again on the changed slice's views.

Scan
^^^^

The new flop lengthens one chain of each slice by one flop, so four chains
at the top grow by one, and since every scan flop drives its chain from an
inverting output, those four chains change output polarity. The lengths and
polarity of the changed builds are given in :doc:`integration`.

Spare cells: release 1.3
------------------------

Releases 1.0 to 1.2 hold no spare cells, so any later change of function
needs new base layers. Release 1.3 has the function of release 1.2 and adds
islands of spare cells at both levels of each build, so that a small change
of this stepping can be made in metal and vias alone.

Release 1.4 is a new layout of both levels for engineering change 2, whose
four age compares are far beyond this class of change, and it holds no
spare cells. With that change the routed base slice fills 52.07% of its core
and the grade's 52.12%, and the islands below (42.5 um² a slice) would take
them to 52.28% and 52.31%, over the 52.2% bound. The outline cannot grow
either, because the pin band that both outlines share ends at the base
slice's edge. A later change to release 1.4 therefore needs base layers.

Class of change
^^^^^^^^^^^^^^^

The spares serve a small control change: about 15 gates and one or two flops
in one region, such as a configuration bit with its decode and read-back
term gating a few existing signals. The following still need base layers:

* a data-path change of the size of engineering change 1 (101 cells, 38 of
  them inverters and 12 wide ORs, in one corner of the slice),
* any change to the throttle's window loop or to a path within 30 ps of its
  limit, since a metal-only change can neither place a cell nor change its
  threshold.

Islands
^^^^^^^

Control islands stand where control changes land. In a slice they sit
beside the throttle's configuration registers (session limits and bucket
length), the throttle's reject and crossed flops, the slot store's outcome
registers, the notice unit's reject hand-off, the configuration write
request and the configuration read mux. At the top they sit beside the
register block's write decode and read-back registers, the merger's lane
control and the egress credit logic.

Light islands cover the rest of each level's standard-cell area. They stand
on a diagonal grid of 26 um pitch, so that every standard cell has an island
within 30 um along the rows and columns, with 4 um left for the move of a
grid node onto free sites. In a slice this puts them in the west strip, the
bank-mux columns, the channels beside the banks and queue macros and the
south band. At the top they stand in the band between the slice rows and in
the east column. A grid node over a macro, its halo or a channel is pulled
to the cells that it serves, and a node that serves no cell alone is left
out.

``flow/spare_plan.py`` derives the places from each routed layout before the
stage runs. An island goes into free sites only, within 5 um either side of
its place in the two nearest rows. Rows stop at the macros' 1.08 um halos, so
no island lies over a macro. The late outline's strip lies outside its die,
and the tie nets stay on M1 to M5, so the top's reserved M7 tracks are never
needed.

Mix and area
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
     - Row length
     - Area
   * - Light
     - two INVx1, two BUFx2, two NAND2x1, two NOR2x1, AND2x2, OR2x2,
       AOI21x1, OAI21x1, AO22x1, XOR2x1, SDFHx1, TIELOx1, TIEHIx1 (17)
     - 6.48 um
     - 1.750 um²
   * - Control
     - a light island's cells, a second SDFHx1, AND4x1 and NOR4xp75 (20)
     - 8.96 um
     - 2.420 um²

Every spare is LVT. The builds use RVT for most cells and LVT on their
faster paths, and a metal-only change cannot swap a threshold, so the spares
take the faster one. The spare flop is the scan flop family of the design
(SDFHx1). The counts per level follow from each layout:

.. list-table::
   :header-rows: 1

   * - Build
     - Slice islands
     - Slice cells
     - Slice utilization
     - Top islands
     - Top cells
   * - Base outline
     - 18 light, 6 control
     - 426 (46.0 um²)
     - 51.92% to 52.14%
     - 29 light, 4 control
     - 573
   * - Late outline
     - 16 light, 6 control
     - 392 (42.5 um²)
     - 55.07% to 55.29%
     - 31 light, 4 control
     - 607
   * - 1 GHz grade
     - 16 light, 6 control
     - 392 (42.5 um²)
     - 51.89% to 52.09%
     - 28 light, 4 control
     - 556

The base outline and the grade have 58 um² and 65 um² of room under the
52.2% bound, and the late outline 181 um² under 56%. Die, outlines, pins and
macros are as released, so the die cost does not change.

Ties
^^^^

Each island has one tie-low cell, and every spare input of the island is
tied to it, the flops' data, scan input, scan enable and clock included.
Outputs are left open, and the tie-high cell's output is free for a later
change. The spare flops therefore stay off the clock tree and out of the
scan chains, so the tree, its skew and the chains of release 1.2 stand.
Spares are named by island and function (``spare_r2c3_nand2_1``,
``spare_throttle_reject_flop_2``), and each tie net is
``spare_<island>_tie_low``.

Layout
^^^^^^

``make slice-spare`` and ``make top-spare`` run ``flow/spare_stage.tcl`` on
the release 1.2 routed database of each level (``<outline>_eco1``). It takes
the filler cells out, places each island's cells at the sites of the plan
with every start cell locked, connects the tie nets, routes them
incrementally, fills the rows again, and writes a report of every cell and
net. No start cell moves, changes size or changes threshold, and the
post-route timing stage does not run, so timing at every level must stay
within 2 ps of release 1.2. A move beyond that is fixed by moving the island
or its tie route. The top gets its own islands the same way and is then
merged with the spare slice of its build.

Later use
^^^^^^^^^

A change made on release 1.3 uses only these spares and the start cells,
and touches only metal and via layers. Its ``[frozen]`` table keeps
``base_layers``, and its own targets bound the metal layers that it may
change.

* Take each gate from an island within reach of the logic that it joins,
  and lift only the inputs that you use from the tie net.
* Use the spares as they are: a metal-only change cannot swap a threshold
  or a size.
* A used spare flop takes the leaf net of the gated clock that its register
  needs, from an island near that clock gate's registers, and joins a chain
  directly after a flop on the same gated clock. A link between flops of
  different clock gates needs hold delay in shift, which no metal-only change
  can add.

Verification
------------

The message-level ordering and replay rules and the slot-store pipeline are
model-checked in Murphi before their RTL is written (:doc:`models`), and
every counterexample becomes a bench test. A self-checking top-level
testbench with a SystemVerilog reference model is written from the interface
specification alone, apart from the RTL, and tests the slices
where they stand. Its runs are chosen by plusargs (``test=workload``,
``test=latency``, ``test=single_port``, ``test=throttle``, ``test=coalesce``,
``test=queue``, ``test=shed``, ``test=replay``, ``test=registers``,
``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``). The
workload run measures the throughput and gives the activity for power, and
the latency run measures the uncontended latency. Scan shift through every
chain, a four-state simulation after reset, flat timing across the hierarchy
and the floorplan check complete the project's own checks. The runs, the
rules they cover and what is not covered are listed in :doc:`verification`.

Status
------

The RTL is frozen at commit ``6b3ccbf``, the last change to ``rtl/``. From
then on an RTL change needs a reason from a sign-off report, a review or a
failing test, and a record in ``runs/``. Line and branch coverage of at
least 90% at both levels is part of the checks on every landing from the
freeze on. The late-change outline is built from the same RTL, and its
netlists at both levels are proved equal to the base ones.
