Cordoba-MQA interface
=====================

Cordoba-MQA admits mass-quote entries from four member ports, throttles each
session, coalesces replacements of pending quotes, and sends one sequenced
update per core cycle to the matching engine. This document specifies what is
seen at the ports of the top level (``cordoba_mqa``) and of the slice
partition (``mqa_slice``), and the register map. You can verify the block from
it alone. The plan (:doc:`plan`) gives the pipeline, floorplan and clocking
behind it.

Bit fields are given as ``[msb:lsb]``. A cycle is a rising edge of ``clk``
unless ``hclk`` is named. A transfer on a valid/ready pair takes place at an
edge where both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.176 ns (850 MHz). 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``hclk``
     - in
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``. 10 ns in scan shift.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous at the pin.

Each reset pin passes a two-flop synchronizer into its own domain and drives
synchronous resets there. Each reset is also synchronized into the other
domain. The internal reset of a domain therefore asserts and releases two or
three edges of that domain's clock after the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The whole core domain: the slices (pending bits, queues, throttle
       counters, limits and ages back to their reset values), the merger,
       the sequence number, the credit counter, the ring and replay state,
       the overload level and every event counter. Macro contents are not
       cleared and are never read before they are written again.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The AHB-Lite slave and the fabric side of the register crossing only.
       Traffic through the core is not disturbed.

Both resets may be asserted together, in any order and at any time. The
minimum lengths cover the synchronizers, the slice reset register and one full
round of the register handshake, so that every pipeline and handshake is
empty when the reset ends.

While the core domain is in reset:

* ``entry{k}_ready`` is low and ``notice{k}_valid`` and ``egress_valid`` are
  low.
* ``egress_link_up`` is low. It falls within three cycles of ``rst_n``
  falling and rises in the first cycle after the internal core reset ends,
  at most 6 cycles after ``rst_n`` rises. ``credit_return`` and
  ``replay_request`` are ignored while it is low.
* The AHB slave answers every access to a core register with an ERROR
  response. A core-register access that is waiting when the core reset is
  seen ends with ERROR. Fabric registers (``ID``, ``STATUS``) still answer.

``entry{k}_ready`` rises no earlier than the first cycle after the slice's
internal reset ends, and at most 8 cycles after ``rst_n`` rises. An entry
offered in the first cycle in which ``entry{k}_ready`` is high is accepted.

After ``rst_n`` rises, a core-register access may end with either ERROR or
OKAY until the fabric domain has seen the core reset end, two or three
``hclk`` edges after the pin. A core-register access whose address phase
begins after ``entry{k}_ready`` has risen gets OKAY.

While the fabric domain alone is in reset, the core keeps running. A
core-register write whose request reached the core before the fabric reset
was seen there takes effect, whole; any other is not made. A write never
takes effect partly. After ``hresetn`` rises, an address phase presented in
the first ``hclk`` cycle is recorded even though the slave's internal reset
is still active, ``ahb_hreadyout`` is held low, and the access is served once
the reset has ended.

Entry ports (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port (k = 0 to 3)
     - Direction
     - Description
   * - ``entry{k}_valid``
     - in
     - An entry is offered.
   * - ``entry{k}_data[159:0]``
     - in
     - The entry word.
   * - ``entry{k}_ready``
     - out
     - The port accepts an entry in this cycle.

Port ``k`` is served by slice ``k`` and is the member port number ``k`` in
the egress word. ``entry{k}_ready`` comes from a slice register. The slice
holds an entry register and a skid buffer of two words, and ready is high
only while the slice holds at most one word, so that no accepted entry is
lost when the slice stalls for any number of cycles. Each port can transfer
one entry every cycle.

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - session
   * - ``[9:3]``
     - handle (quoted series of the session)
   * - ``[11:10]``
     - priority class, 0 lowest and 3 highest
   * - ``[43:12]``
     - bid tick price
   * - ``[67:44]``
     - bid quantity
   * - ``[99:68]``
     - ask tick price
   * - ``[123:100]``
     - ask quantity
   * - ``[159:124]``
     - entry reference, echoed in a reject notice

The slot of an entry is ``{session, handle}`` (10 bits, 1,024 slots a
slice). Its bank is ``slot[1:0]`` and its bank address ``slot[9:2]``.

Admission
---------

Every entry passes the throttle, then the slot store, in entry order, and
gets exactly one outcome:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Effect
   * - throttle reject
     - the session's window total before this entry's charge is at least
       the session's ``LIMIT``
     - notice kind 1; nothing stored; event ``reject_throttle``
   * - crossed-quote reject (release 1.2 on)
     - not a throttle reject, both quantities are non-zero, and the bid
       tick price is greater than or equal to the ask tick price
     - notice kind 0; nothing stored; no event
   * - coalesce
     - not rejected, and the slot is pending
     - the bank word is overwritten with this entry and a new version; the
       slot is not queued again; event ``coalesce`` and ``accept``
   * - accept
     - not rejected, slot not pending, class queue not full
     - bank word written, pending bit set, queue word pushed to the entry's
       class; event ``accept``
   * - class-queue-full reject
     - not rejected, slot not pending, the entry's class queue holds 128
       words and no head of it is chosen in the cycle in which the entry is
       decided
     - notice kind 2; nothing stored

Every entry charges its session's current bucket by one, whatever its
outcome.

Prices and quantities are unsigned. A quote with a zero quantity on either
side is one-sided and is never crossed, whatever its prices. A crossed entry
stores nothing: the bank word, pending bit and queue word of its slot stay as
they were, so a pending older version of the series still leaves, and the
session's version count does not advance. A throttle reject takes precedence,
so an entry over its window gets notice kind 1 whether or not it is crossed.
A crossed-quote reject raises no event pulse and no counter moves, so
``COUNT_*`` and ``event_reject_throttle`` count throttle rejects alone.

The version of a stored entry is its session's count of accepted entries
(coalesced ones included) after this entry, as a 16-bit number that wraps.
The first accepted entry of a session after reset has version 1.

A replacement keeps the class of the slot's queue word: while a slot is
pending, the class field of a new entry for it is ignored. That class governs
queueing, shedding and the class field at egress.

Throttle
^^^^^^^^

Each session has ``BUCKETS`` (12) bucket counters of 16 bits, which saturate,
and a window total, which is their exact sum. A bucket lasts
``BUCKET_CYCLES`` + 1 cycles. The bucket timer restarts at reset and when
``BUCKET_CYCLES`` is written. At each rollover the oldest bucket of every
session leaves the window, its count is subtracted from the window total, and
it becomes the current bucket with a count of zero. An entry that reaches the
throttle in a rollover cycle is compared with the total after the
subtraction and charges the new bucket.

With N = ``BUCKET_CYCLES``, cycle 0 is the first cycle after the slice leaves
reset, or the first cycle after the one in which a write of
``BUCKET_CYCLES`` reaches the slice. Rollovers then take place in cycles
N + 1, 2(N + 1), 3(N + 1) and so on. A rollover due in the cycle in which the
write reaches the slice still takes place. The write reaches the slice some cycles
after its AHB access, and a testbench must allow for that delay.

Back-to-back entries of one session see each other: the second is compared
with a total that includes the first one's charge. A write to ``LIMIT`` takes
effect from some cycle during the register access. An entry compared in the
same cycle sees either value (the order is free).

Coalescing and dispatch
^^^^^^^^^^^^^^^^^^^^^^^

Each slice holds four class queues of 128 words. A queue word names the slot,
its version at enqueue and its arrival stamp (the slice's free-running 32-bit
cycle count when the word was pushed). The count is 0 in the first cycle
after the slice leaves reset, which is cycle 0 of the bucket timer. A series has at most one queue word and
one bank word, so no series is ever reordered, and the update that leaves for
a slot is always the newest version written before its pending bit was
cleared.

A slice pops at most one head per cycle, for dispatch or for a shed. The head
is chosen, and leaves its class queue, one cycle before the pop, which reads
the slot's bank word and clears its pending bit in the same cycle. An
entry for that slot that arrives after the clear is a new, separate quote: it
is stored and queued again and leaves later with its own word. An entry that
arrives before the clear is coalesced into the popped word.

The slice dispatches by strict priority, class 3 first, and only while it
holds a dispatch credit from the merger. A class push and the choice of a
head of that class in the same cycle are allowed at every depth, and a word
pushed into an empty class can be chosen in the next cycle.

Overload and shedding
^^^^^^^^^^^^^^^^^^^^^

The top sends each slice an overload level L from 0 to 3. At level L, the
classes below L (0 to L-1) may be shed. The head of such a class is stale
when its age, the slice's cycle count minus its arrival stamp modulo 2^32, is
greater than that class's ``STALE_AGE``. A stale head is popped, its pending
bit cleared and a shed notice sent with the slot's newest version, read from
the bank with the clear. A shed goes before a dispatch in the same cycle, and
is made only when the notice port will be free for it. A shed needs no
dispatch credit, so a slice keeps shedding while its dispatch waits for
credit. When heads of several classes are stale, the lowest class is shed
first. Classes at or above L are never shed.

Notices
-------

.. list-table::
   :header-rows: 1

   * - Port (k = 0 to 3)
     - Direction
     - Description
   * - ``notice{k}_valid``
     - out
     - One notice in this cycle.
   * - ``notice{k}_data[63:0]``
     - out
     - The notice word.

A notice port has no ready and carries at most one notice a cycle. Every
reject and every shed gets exactly one notice, and none is ever dropped. When
a reject and a shed both wait, they take the port in turn, and a waiting
reject holds the entry stage. Rejects of one port appear in entry order and
sheds in pop order. The order between a reject and a shed is free, and the
delay from the event to the notice is not fixed.

.. list-table:: Notice word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - kind: 0 crossed-quote reject (release 1.2 on), 1 throttle reject,
       2 class-queue-full reject, 3 shed
   * - ``[3:2]``
     - class (the entry's for a reject, the queue word's for a shed)
   * - ``[13:4]``
     - slot
   * - ``[49:14]``
     - entry reference for a reject; ``{20'b0, version}`` for a shed
   * - ``[63:50]``
     - zero

Egress (east edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egress_valid``
     - out
     - One egress word in this cycle; spends one credit.
   * - ``egress_data[255:0]``
     - out
     - The egress word.
   * - ``egress_link_up``
     - out
     - The link is up (see the core reset).
   * - ``credit_return``
     - in
     - One credit returned in each cycle in which it is high.
   * - ``replay_request``
     - in
     - A replay request in this cycle.
   * - ``replay_start[15:0]``
     - in
     - The low 16 bits of the first sequence number to resend.

.. list-table:: Egress word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - global sequence number
   * - ``[65:64]``
     - member port (slice index)
   * - ``[193:66]``
     - bank word: ``[177:66]`` the entry's prices and quantities (entry bits
       ``[123:12]``), ``[193:178]`` version
   * - ``[203:194]``
     - slot
   * - ``[205:204]``
     - class
   * - ``[237:206]``
     - arrival stamp
   * - ``[238]``
     - replay flag, 1 on a resent word
   * - ``[255:239]``
     - zero

Bits ``[237:66]`` are the slice's 172-bit dispatch word. The first new word
after the link comes up has sequence number 0, and each new word has the next
number. The merger takes one word a cycle from the slices, round robin among
those with a word waiting, when a credit is held and no resent word is due.

Credits
^^^^^^^

The block holds an 8-bit credit count, zero when the link comes up. The
matching engine grants its buffer by pulsing ``credit_return`` once for each
place, and returns one credit for every word that it receives, new or resent,
including words that it discards. Every egress word, new or resent, spends
one credit. With no credit, egress stops, the merger's buffers and the slices'
queues fill, and the overload level rises. Credits beyond 255 are not
counted. To sustain one update a cycle, an engine that returns a credit
``d`` cycles after it receives the word must grant at least ``d`` + 8
credits.

Returned credits also pace the pops of a slice. Take a slice whose words alone
wait in the merger, with its merger buffer full, no egress credit held, no
replay running and no shed due. Each ``credit_return`` pulse then frees one
place in that buffer, and the slice chooses the head of its highest waiting
class exactly 5 cycles after the edge that samples the pulse and reads the
bank 6 cycles after it. The pop, which reads
the bank and clears the pending bit, follows the credit through the input
register, the credit count, the merger's pick, the merger's and the slice's
dispatch credit registers and the dispatcher's credit count, with no
arbitration on the way. Pulses every P cycles therefore pop the slice every P
cycles, so you can set from the pins the rate at which one bank is read. At
the pins, a requote of the popped slot that the port takes up to 2 cycles
after the edge that samples the pulse is coalesced into the popped word, and
one taken 3 or more cycles after it is a new quote.

The block cannot tell a ``credit_return`` pulse or a ``replay_request`` that
the engine sent before a core reset from a new one. The engine must
therefore have none of them on its way when ``egress_link_up`` rises. Every
pulse that it sent before it saw ``egress_link_up`` fall must reach the pins
while the link is down, and the engine grants its buffer again only after it
sees ``egress_link_up`` high. With ``rst_n`` low for its minimum of 16
cycles, the link is down for at least 15 cycles, which bounds the delay from
the engine to the pins. An engine with a longer delay needs a longer core
reset.

Replay
^^^^^^

The last 512 egress words are kept in the ring. A replay request names a
start by the low 16 bits of its sequence number. The block takes the most
recent sequence number with those low bits, and the start is in the ring when
it is one of the last min(512, words sent since link-up) words. Only new
words count as sent. Words already picked, on their way to the egress
register, count as sent. A start equal to the low bits of the next new sequence
number names the word sent 65,536 numbers earlier and is refused. A start
in the ring is accepted: words already on their way to the egress register
are sent, then the words from the start up to the last word sent are resent
in order, with the replay flag set, and then new updates continue with the
next sequence number. A resent word carries its own sequence number. The
first resent word leaves at most 6 cycles after the request when the
credits returned up to the request's cycle exceed the words sent before the
first resent word. A start outside the ring is refused, counted in ``REPLAY_STATUS`` and
changes nothing else. A valid request during a replay replaces it. The
resend restarts at the new start and still ends at the last new word sent,
because no new word is sent during a replay.

Register interface (north edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out

The slave is AHB-Lite on ``hclk``. A transfer is an address phase with
``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high.
Only 32-bit word accesses are supported; another ``ahb_hsize`` gets an ERROR
response. ``ahb_hburst`` and ``ahb_hprot`` are ignored. ERROR takes two
cycles, as AHB-Lite requires. Fabric registers answer with no wait state.
Every core register is reached through one four-phase request and
acknowledge handshake, so its accesses hold ``ahb_hreadyout`` low for a few
``hclk`` cycles. With ``clk`` at 850 MHz an access takes five wait states
for a top register and seven for a slice register. With ``clk`` at 1 GHz it
takes five for a top register and six or seven for a slice register,
depending on the phase of the two clocks. ``ahb_hreadyout`` is high in reset
and while idle. No
path runs from an AHB input to an AHB output without a register.

Unmapped addresses read as zero and ignore writes, and so do the bits of a
register outside its fields. Every word of a slice's configuration space
(0x100 to 0x2FF), unused words included, is a core register. Every other
unmapped address is answered by the fabric side with no wait state, also
during a core reset. Read-only registers ignore writes. Counters wrap, and a write sets a counter to the written value. A
write to a counter in the cycle of an event replaces the count, and that
event is not counted. A read returns the value of some cycle during the
access.

.. list-table:: Register map (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO, fabric
     - 0x4D514130
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO, fabric
     - 
     - bit 0: the core domain is in reset
   * - 0x010
     - ``OVERLOAD_CTRL``
     - RW
     - 0
     - ``[1:0]`` forced level, ``[8]`` force enable
   * - 0x014
     - ``OVERLOAD_WINDOW``
     - RW
     - 255
     - ``[15:0]`` window length minus one, in cycles
   * - 0x018
     - ``OVERLOAD_HIGH``
     - RW
     - 192
     - ``[15:0]`` congested cycles in a window that raise the level
   * - 0x01C
     - ``OVERLOAD_LOW``
     - RW
     - 64
     - ``[15:0]`` congested cycles in a window that lower the level
   * - 0x020
     - ``OVERLOAD_LEVEL``
     - RO
     - 0
     - ``[1:0]`` level sent to the slices
   * - 0x024
     - ``EGRESS_CREDIT``
     - RO
     - 0
     - ``[7:0]`` credits held
   * - 0x028
     - ``SEQUENCE_LOW``
     - RO
     - 0
     - next new sequence number, ``[31:0]``
   * - 0x02C
     - ``SEQUENCE_HIGH``
     - RO
     - 0
     - next new sequence number, ``[63:32]``
   * - 0x030
     - ``REPLAY_STATUS``
     - RO
     - 0
     - ``[15:0]`` refused requests, ``[16]`` replay active, ``[17]`` last
       request refused
   * - 0x034
     - ``COUNT_EGRESS``
     - RW
     - 0
     - ``[31:0]`` new updates sent
   * - 0x038
     - ``COUNT_REPLAY``
     - RW
     - 0
     - ``[31:0]`` words resent
   * - 0x100 + 0x80·k + 4·n
     - slice ``k`` register ``n``
     - see below
     - 
     - configuration word ``n`` of slice ``k``
   * - 0x400 + 0x20·k + 4·e
     - ``COUNT_*`` of slice ``k``
     - RW
     - 0
     - ``[31:0]`` count of event e: 0 accept, 1 coalesce, 2 throttle
       reject, 3 class-queue-full reject, 4 shed

.. list-table:: Slice configuration words
   :header-rows: 1

   * - n
     - Name
     - Access
     - Reset
     - Description
   * - 0 to 7
     - ``LIMIT[s]``
     - RW
     - 0xFFFFF
     - ``[19:0]`` window limit of session s
   * - 8
     - ``BUCKET_CYCLES``
     - RW
     - 1023
     - ``[15:0]`` bucket length minus one, in cycles
   * - 12 to 15
     - ``STALE_AGE[c]``
     - RW
     - 0xFFFF
     - ``[15:0]`` stale age of class c, in cycles
   * - 16 to 23
     - ``WINDOW_TOTAL[s]``
     - RO
     - 0
     - ``[19:0]`` window total of session s
   * - 24 to 27
     - ``QUEUE_DEPTH[c]``
     - RO
     - 0
     - ``[7:0]`` words in class queue c

Overload level
^^^^^^^^^^^^^^

A cycle is congested when some merger buffer holds a word that is not taken
in that cycle. The top counts congested cycles over each window of
``OVERLOAD_WINDOW`` + 1 cycles. At the end of a window the level steps up by
one (at most 3) if the count is at least ``OVERLOAD_HIGH``, and down by one
(at least 0) if it is at most ``OVERLOAD_LOW``. If both hold, the level
steps up. Windows follow each other from the end of the core reset. A write
of ``OVERLOAD_WINDOW`` does not restart the current window, which ends once
it has lasted the new length. With the force enable set,
the forced level is sent instead.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two entries of one session back to back
     - The second is compared with a total that includes the first's charge.
   * - An entry and the pop of its slot in one cycle
     - The pop wins the bank: it reads the word written before, and clears
       the pending bit. The entry is then a new quote, stored and queued
       again. A bank write that meets a pop of its bank waits in a two-word
       write buffer; a pop of a slot with a buffered write takes the youngest
       buffered word.
   * - An entry and a shed of its slot
     - As for dispatch: the shed notice carries the version read with the
       clear, and a later entry is a new quote.
   * - Entries to one bank while pops read it
     - The entry stage stalls only when that bank's write buffer is full; no
       entry is lost.
   * - A reject and a shed due in one cycle
     - They take the notice port in turn; both are notified.
   * - A crossed entry and the pop or shed of its slot in one cycle
     - The pop or shed reads the word written before and clears the pending
       bit, as without the entry. The crossed entry writes nothing, so no
       write waits in the write buffer and the slot is not queued again.
   * - A crossed entry while a reject notice waits
     - It is held in the slot store like any entry until the waiting notice
       has taken the port, then gets its own kind-0 notice. Notices of one
       port keep entry order.
   * - A crossed entry for a bank whose write buffer is full
     - It does not wait for the bank, since it writes nothing, and passes
       at once unless a reject notice waits.
   * - A register access and a counter event
     - A write replaces the count and that cycle's event is lost; a read
       returns the count of some cycle during the access.
   * - A ``LIMIT`` write and an entry's compare
     - The order is free.
   * - A replay and new traffic
     - Resent words go first; new updates wait and keep their order.
   * - Credit at zero
     - Egress waits. Nothing is dropped; slices back up, then reject (class
       queue full) and shed (overload).
   * - A replacement with another class
     - The pending slot's class holds until its pop.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_mode``
     - in
     - test mode: holds the synchronizers' outputs inactive and opens every
       clock gate
   * - ``scan_in[19:0]``
     - in
     - chain inputs: 0 to 15 the slices (four each, slice k on 4k to 4k+3),
       16 to 18 the top's ``clk`` chains, 19 its ``hclk`` chain
   * - ``scan_out[19:0]``
     - out
     - chain outputs, same numbering

Both must be low in functional operation. In scan shift both clocks run at
10 ns from the tester.

Slice ports
-----------

The slice partition ``mqa_slice`` is used four times. Every port is
registered inside the slice, and again in the top, except ``entry_ready``,
which drives the top's ``entry{k}_ready`` pin directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - core clock, synchronous core reset from a register beside the slice
   * - ``entry_valid``, ``entry_data[159:0]``, ``entry_ready``
     - in, in, out
     - entry handshake, as at the top
   * - ``notice_valid``, ``notice_data[63:0]``
     - out
     - notice, as at the top
   * - ``disp_valid``, ``disp_data[171:0]``
     - out
     - one dispatch word: ``[127:0]`` bank word, ``[137:128]`` slot,
       ``[139:138]`` class, ``[171:140]`` arrival stamp
   * - ``disp_credit``
     - in
     - one dispatch credit returned per pulse
   * - ``overload_level[1:0]``
     - in
     - overload level
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request, ``cfg_addr`` is the word number n
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - one response for every request, read or write, two cycles after it;
       ``cfg_rdata`` is zero for a write
   * - ``event_accept``, ``event_coalesce``, ``event_reject_throttle``, ``event_reject_full``, ``event_shed``
     - out
     - one-cycle event pulses
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

The dispatch port runs on credits. After reset the slice holds no credit; the
merger grants its buffer depth by pulses on ``disp_credit`` and returns one
credit for each word that it takes from the slice's buffer. A slice pops for
dispatch only while it holds a credit.

Releases
--------

Every build of a release has the same function, so the 1 GHz grade stays a
drop-in for the base outline. Engineering change 1 (the crossed-quote reject)
and engineering change 2 (the stale rule of Overload and shedding, which
releases 1.0 to 1.3 missed for a new head in the cycle after a pop of its
class) are the only changes of function between releases. Release 1.3 adds
spare cells for later changes and keeps the function of 1.2. Release 1.4 is
a new layout of both levels, without spare cells.

.. list-table::
   :header-rows: 1

   * - Release
     - Builds
     - Crossed-quote reject
     - Stale heads
   * - 1.0
     - base and late outline at 850 MHz
     - no: notice kinds 1 to 3 only, a crossed entry is admitted
     - a new head is never stale in the cycle after a pop of its class
   * - 1.1
     - 1.0, and the 1 GHz grade of the base outline
     - no
     - as 1.0
   * - 1.2
     - the three builds of 1.1, each changed by an ECO
     - yes: notice kind 0
     - as 1.0
   * - 1.3
     - the three builds of 1.2 with spare cells in their base layers
     - yes, as 1.2
     - as 1.0
   * - 1.4
     - the three builds laid out anew, without spare cells
     - yes, as 1.2
     - as specified
