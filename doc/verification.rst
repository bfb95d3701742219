Verification
============

The top-level testbench ``cordoba_mqa_tb`` drives every port of
``cordoba_mqa``, instantiated once as ``dut``, and judges the block only at
its pins. Its expectations come from the :doc:`interface` specification and
from the reference model in the package ``mqa_reference_model``. It never
looks inside ``dut``, uses no DPI and writes no files. The slices are tested
where they stand, through the top.

Design of the bench
-------------------

The bench has four parts around the block.

* A core driver offers words on each west port from a queue and holds
  ``entry{k}_valid`` until the word is taken. Every entry carries a unique
  entry reference and a unique bid price, so each notice and each egress
  word can be traced back to one entry.
* A matching-engine model, inside the same driver, grants credits when
  ``egress_link_up`` rises, returns one credit a set number of cycles after
  each word it receives, and can withhold credits, return them at a fixed
  period, grant extra ones and request replays.
* An AHB-Lite master on ``hclk`` runs single and back-to-back transfers,
  IDLE transfers and transfers to a foreign slave with its wait states, and
  drops its transfers on a bus reset. Apart from those wait states,
  ``ahb_hready`` is the slave's own ``ahb_hreadyout``, as on a bus with one
  slave.
* Monitors record every transfer, notice and egress word in the model and
  check the pins in every cycle.

Each input pin has exactly one process that drives it. The core driver
drives the entry ports, ``credit_return`` and the replay request at every
falling ``clk`` edge, and the AHB master drives the AHB inputs at the falling
``hclk`` edge, both with nonblocking assignments. The test tasks never write
these pins. They queue offers and requests (withhold, return period, extra
credits, replay), each stamped with the simulation time, and the driver
applies only what was queued before the edge it runs at. Tasks count core
cycles on an event that the driver raises after each drive, and an AHB
access returns to its caller at the next such event. Whatever order the
simulator picks among the processes at an edge, what a task queues reaches
the pins at the next falling edge, and the task reads the driver's state as
it stands after the drive. The rules in detail:

.. list-table::
   :header-rows: 1

   * - Where order could matter
     - Rule
   * - task and core driver at a falling ``clk`` edge
     - an offer or request takes effect at the first falling edge after it
       was queued, never at the edge itself
   * - task and core driver, reads
     - tasks wake on the driver's event, after it has driven
   * - AHB access and core side
     - the access returns at the next driver event, and the master stamps it
       in core cycles from the simulation time, an edge at that very time
       counted as passed
   * - random values
     - the core driver's fill, the AHB master's fill and the stimulus each
       draw from their own generator, one value a statement, since the order
       in which a simulator evaluates the operands of one expression is free
   * - reset pins and rising edges
     - ``rst_n`` and ``hresetn`` move 1 ps later where they would fall on a
       rising edge of either clock

The reference model keeps one record for each slice and one for the link.
Because the specification leaves pipeline delays free, the slice model
does not predict cycle by cycle. It collects what the pins show and, once
the block has drained, reconciles the whole record against the rules of
the specification. A rule that holds whatever the delays (versions,
payloads, order, the class of a pending slot) is checked on every word.
Where the outcome depends on timing, as in a requote that meets a pop, the
model accepts either specified outcome and then holds the block to it.

Checks
------

The slice model checks the following after each drain.

* Every entry has exactly one outcome. A reject notice names an entry the
  port took, comes once, in entry order, and carries the entry's class and
  slot. An accepted entry gets the next version of its session.
* Every update and shed names an accepted version of its own slot, with
  that entry's prices and quantities. No version leaves twice, versions of
  a slot leave in order, and the last version of every slot leaves.
* The versions of a slot split into pending runs, each ending in the
  version that left. The class at egress or in the shed notice is the
  class of the run's first entry.
* A class-queue-full reject never names a pending slot. Each class leaves
  first in, first out. Arrival stamps rise in push order.
* A shed leaves a class below the forced level, and only after its entry
  has waited longer than ``STALE_AGE``.
* Every throttle outcome matches a window of ``BUCKETS`` (12) buckets for
  some phase of the bucket timer. A ``LIMIT`` write may take effect at any
  entry from 8 cycles before its AHB access to the end of it.
* Every ``WINDOW_TOTAL`` read that a run records equals the session's
  window total at some cycle from 8 cycles before its access to the end of
  it, for one phase of the bucket timer that explains all the reads of the
  slice. A bucket holds at most 65,535 charges, and the total is their sum.

The link model checks every egress word as it arrives. New words carry
consecutive sequence numbers from 0 after link-up, and no word leaves
without a credit. Credits count only while ``egress_link_up`` is high and
stop at 255. Bits ``[255:239]`` are zero. After an accepted replay
request, new words may leave only in the 4 cycles after it, and only if a
credit was held. Resent words follow from the named start to the last word
sent, with the replay flag set and otherwise equal to the first copy. The
first resent word must leave within 6 cycles when credits are held.

Register reads in the ``registers`` and ``reset_core`` runs are compared
in all 32 bits. The register map gives the fields of each register, and the
bench expects every bit outside them to read as zero, as for an unmapped
address.

Every run ends by reading all event counters over AHB and comparing them
with the model's counts of what the pins showed. The ``coalesce`` and
``shed`` runs also compare ``COUNT_SHED`` of every slice with the shed
notices at its port after each step in which sheds meet rejects, once the
block is idle, and each such compare must see at least one shed.

The pin monitors check the resets at rising clock edges. Edge 1 is the
first rising ``clk`` edge after ``rst_n`` changes, and a value sampled at
an edge is the one driven before it.

.. list-table::
   :header-rows: 1

   * - Edges sampled
     - Check
   * - from edge 4 after ``rst_n`` falls until it rises
     - ``egress_link_up`` low
   * - from edge 6 after ``rst_n`` falls until it rises
     - ``entry{k}_ready``, ``notice{k}_valid`` and ``egress_valid`` low
   * - edges 1 and 2 after ``rst_n`` rises
     - ``egress_link_up`` and ``entry{k}_ready`` still low
   * - edge 7 after ``rst_n`` rises
     - ``egress_link_up`` high
   * - edges 1 to 9 after ``rst_n`` rises
     - each ``entry{k}_ready`` high at one of them at least
   * - from the 4th ``hclk`` edge with ``hresetn`` low
     - ``ahb_hreadyout`` high
   * - from edge 8 of the initial reset on
     - no control output unknown

Running the bench
-----------------

You select a run with ``+test=NAME`` and a seed with ``+seed=N`` (1 when
absent). The core clock period comes from ``+period_ns`` (1.176 ns when
absent), and ``hclk`` runs at 2.5 ns with a phase drawn from the seed.
Every run applies both clocks. A run prints its progress, ends with
``BENCH PASS`` or prints ``BENCH FAIL`` and calls ``$error``, and stops
itself after 60 us of simulated time (130 us in the ``throttle`` run).

Build and run it with Verilator 5 from the project root.

.. code-block:: sh

   verilator --binary --timing --top-module cordoba_mqa_tb \
       tb/mqa_reference_model.sv tb/cordoba_mqa_tb.sv rtl/*.sv rtl/macros/*.v
   obj_dir/Vcordoba_mqa_tb +test=workload +seed=1 +period_ns=1.176

Verilator needs a model of the ASAP7 clock-gate cell, which sign-off builds
from the library. To start from a random state, add
``+verilator+rand+reset+2 +verilator+seed+N``. The four-state run with the
simulator is described in the tools folder.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - Run
     - What it does and checks
     - Specification
     - Review
   * - ``workload``
     - Every port offers an entry every cycle for 3,000 cycles, mostly new
       series with one requote of a recent series in eight. The engine
       returns each credit 4 cycles after its word and grants 12 (d + 8).
       Classes 0 and 1 shed after 300 and 600 cycles, and session 7 of
       slice 3 has ``LIMIT`` 100. Checks every word and notice, the level
       reaching 3, a ``SEQUENCE_LOW`` read in traffic and every counter.
       Prints ``FIGURE egress_updates_per_cycle`` from cycle 300 to the
       last offer (at least 0.99).
     - Admission, Egress, Credits, Overload level
     - R2
   * - ``latency``
     - One entry on each port into an idle block. Prints ``FIGURE
       entry_to_egress_cycles``, the worst of the four, from the edge
       that takes the entry to the edge that samples its egress word (at
       most 13). A second quote of a series after it left is new, with
       version 2.
     - Entry ports, Egress
     -
   * - ``single_port``
     - Port 2 alone offers a new series every cycle for 1,500 cycles. The
       port must take an entry every cycle, the level must stay 0, and
       ``FIGURE single_port_updates_per_cycle`` must reach 0.99.
     - Entry ports, Overload level
     - R2
   * - ``throttle``
     - Slice 0 takes back-to-back entries of one session against ``LIMIT``
       5. Slice 1 runs one session every cycle while ``LIMIT`` is written
       from 50 to 200 and then 120. Slice 2 runs two sessions through
       16-cycle buckets so that their totals hover at their limits, with
       the handles stepping through the banks. Slice 3 uses one-cycle
       buckets and ``LIMIT`` 0. After a core reset, every session of every
       slice is charged in runs of 1 to 7 cycles through 24 buckets of 32
       cycles with ``LIMIT`` 0, so that every rollover cycle carries a
       charge, and all 32 ``WINDOW_TOTAL`` registers are read during the
       stream and as it drains. After a quiet window each must read 0.
       Last, port 1 offers 65,600 entries of one session in one bucket
       (``BUCKET_CYCLES`` 65,535, written again mid-stream to restart the
       timer), and ``WINDOW_TOTAL`` must read 65,535. Checks every outcome
       against the window.
     - Throttle, Where requests meet
     -
   * - ``coalesce``
     - Requotes 1, 2 and 3 cycles after a first quote, and all three, in
       every bank of every slice, with credit and without, each with
       another class. Two series of one bank followed by a requote, and two
       of one class, which must leave in consecutive cycles. Sheds and
       rejects contending on port 1. Entries and pops meeting in bank 0
       until the port is held for two cycles or more. Then, in each bank of
       every slice, class 0 heads are shed every cycle while new class 3
       series and requotes of the same bank wait in its write buffer, and
       every port must be held for two cycles or more. After the contention
       and after each bank, the shed counters must match the shed notices.
       In every slice, with its merger buffer full and no egress credit, one
       credit is returned and the class 3 head that it pops is requoted 0 to
       8 cycles later. Requotes up to 2 cycles after the credit must coalesce
       and later ones must be new. Last, in each bank of every slice,
       credits return every 2, 3 and 5 cycles (P), so that the bank is
       popped at that rate, and bursts of 2P entries to the bank at every
       phase must pass without a hold. Without credit every requote must
       coalesce.
     - Coalescing and dispatch, Notices, Credits, Where requests meet
     - R1, R3, R4, I1, I6
   * - ``queue``
     - Fills class 1 of slice 0 and class 0 of slice 3 to 128, then checks
       two class-full rejects, a coalesce into a full class and
       ``QUEUE_DEPTH``. Slice 0 then drains by strict priority. Class 3 of
       slice 1 is pushed at depths 0 to 2 while one credit pops it, at 12
       offsets. A full class of slice 2 is pushed around the pop that frees
       a place, at 12 offsets.
     - Coalescing and dispatch, Register map
     - R9
   * - ``shed``
     - Stale heads in classes 0 to 2 at forced levels 0 to 3, with the
       counts shed and ``QUEUE_DEPTH`` at each level. A slot replaced three
       times and then shed. Rejects every cycle, then at random gaps,
       against sheds every cycle on every port, and new series alternating
       with rejects. Requotes at the stale age (1, 5 and 20 cycles) must
       coalesce into the shed word. Requotes racing sheds in one bank. The
       level falls on its own in quiet and rises from congestion, and sheds
       follow at the natural level. Last, the level is followed at exact
       window counts for ``OVERLOAD_WINDOW`` 61 and 62, idle (no congested
       cycle) and with words held in the merger without credit (every cycle
       congested). ``OVERLOAD_HIGH`` and ``OVERLOAD_LOW`` are set one
       beyond, at and one short of the count, and the level must hold, or
       step one way to 0 or 3. The shed counters must match the shed
       notices after the contention rounds and at the natural level.
     - Overload and shedding, Notices, Overload level
     - R4, I2
   * - ``replay``
     - Requests before any word is sent, and with fewer than 512 sent. A
       replay that must go before an update waiting for a credit. Starts at
       both ring boundaries after 720 words, at the next number and far
       outside. A request replaced during a replay, a refused request
       during one, a request in traffic. Credits exhausted and restored, a
       replay from zero credit, and 300 extra credits of which 255 count.
     - Replay, Credits
     - I3
   * - ``registers``
     - Reset value of every mapped register and of unmapped words, every
       unmapped word of each slice among them, writes to each of these
       words, every writable register of the top and of each slice read
       twice after writes to the others and again after it is written back
       to its reset value, ERROR for byte, halfword, doubleword and larger
       sizes, IDLE and SEQ transfers, back-to-back transfers, a foreign
       slave's wait states, counters against events of every kind, counter
       writes during events, and a counter wrap.
     - Register interface, Register map
     -
   * - ``reset_core``
     - ``rst_n`` alone for about 45 cycles in mid-traffic, with full queues,
       credits in flight, an AHB write in flight and a replay request while
       the link is down. Core registers answer ERROR during the reset. An
       entry waits for the first ready cycle on every port, the engine
       grants 30 cycles after link-up, and a core register is read as soon
       as ``STATUS`` shows the core out of reset. Every writable register
       is moved off its reset value before the reset, and after it every
       register must read its reset value, or for counters and window
       totals the count of the few entries since.
     - Clocks and resets
     - R5, R6, R7
   * - ``reset_fabric``
     - ``hresetn`` alone for 8 cycles, asserted in each of the first 14
       data cycles of a core-register write and of a read, with traffic on
       two ports. A write presented in the first ``hclk`` cycle after
       ``hresetn`` rises must end OKAY and take effect. A cut write leaves
       the old or the new value, whole.
     - Clocks and resets, Register interface
     - R5, I5
   * - ``reset_both``
     - Both resets together at their minimum lengths from time zero, then
       36 rounds of both, ``rst_n`` alone and ``hresetn`` alone at minimum
       length, asserted in each of 12 ``hclk`` cycles of a core-register
       access with a seeded random offset and order. The engine returns
       credits 12 cycles late and keeps returning them while the link is
       down.
     - Clocks and resets
     - R5, R6, R7

Model counterexamples
---------------------

Each counterexample of the Murphi models (:doc:`models`) is a step of a run.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Step
   * - F1, credit pulse from before a core reset
     - ``reset_both``, ``reset_core``
     - resets at minimum length with credits returned late and through the
       link-down time, and a grant delayed after link-up
   * - Read ignores the write buffer
     - ``coalesce``
     - two series of one bank back to back, then a requote of the second
   * - Refill always from the macro
     - ``coalesce``, ``queue``
     - two series of one class leave in consecutive cycles, and pushes at
       depths 0 to 2 around a pop
   * - Pending read misses the clear
     - ``coalesce``
     - requotes 1, 2 and 3 cycles after the first quote
   * - Read takes the oldest buffered word
     - ``shed``, ``coalesce``
     - requotes racing sheds in one bank, and in every bank of every slice
   * - Sheds picked while a reject waits
     - ``coalesce``, ``shed``
     - one notice for every reject and shed, with contention every cycle
   * - Update sent before the replay
     - ``replay``
     - a replay with one credit before an update waiting for the next
   * - Credit counter kept over a reset
     - ``reset_core``
     - no word leaves before the delayed grant after link-up
   * - Ring not restarted at link-up
     - ``replay``, ``reset_core``
     - requests before any word is sent since link-up are refused

The models' bound of three cycles from a reject to its notice is internal
and is not checked at the pins.

Results
-------

With the RTL and bench of this revision, every run passes in Verilator at
bench seeds 1 to 5, and every run passes four-state in the simulator at the
same seeds. The sign-off bench check measures 8.2 s of CPU for the twelve
runs together at the slice level and 7.8 s at the top. The ``throttle`` run
takes about 3.5 s of them, most of it in the saturated bucket (65,600
cycles, 77 us of simulated time).

Since no result depends on the order of processes at an edge or of operands
in an expression, a run prints the same progress lines, cycle for cycle, in
each simulator that was tried. The table compares them. The simulator's Verilator front end
is the one that ``make bench-seeds`` uses, and the sign-off check builds its
own Verilator model.

.. list-table::
   :header-rows: 1

   * - Runs compared
     - Previous bench
     - This bench
   * - Verilator front end against four-state, seed 1
     - 12 of 12 the same
     - 12 of 12 the same
   * - Verilator front end against four-state, seeds 1 to 5
     - not compared
     - 60 of 60 the same
   * - sign-off Verilator model against the front end, the sign-off runs
     - 9 of 11 the same, ``throttle`` and ``reset_core`` differ
       (``reset_both`` not compared)
     - 12 of 12 the same

With the previous bench, ``throttle`` and ``reset_core`` drew several random
values in one expression, and the two Verilator builds evaluate those
operands in different orders. Both runs passed in each, but on different
stimulus. The order of the drivers and the tasks at the falling edge never
showed as a difference, because the simulators at hand happen to run those
processes in the same order.

You repeat the seed runs with ``make bench-seeds``, which is defined in the
tools folder. It builds the bench with the simulator's Verilator-compatible
front end in ``build/checks/bench_seeds``, and runs every run named in the
design file at ``+seed=1`` to ``+seed=5`` and from a random start state at
seeds 4, 9 and 28 (``+seed=N +verilator+rand+reset+2
+verilator+seed+N``). It prints one line for each run and a summary, and it
fails when a run fails, hangs or does not print ``BENCH PASS``.
``BENCH_SEEDS_RTL`` points it at another copy of the RTL. ``make
checks-bad`` plants the write-buffer fault below into such a copy
(``tests/cases/bench_seeds_write_buffer.sed``) and must see the
``coalesce`` run fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Passed
     - Failed
   * - this revision
     - 96
     - 96
     - none
   * - copy with the write-buffer fault of the mutation check
     - 96
     - 88
     - ``coalesce`` at every seed
   * - copy with the throttle read fault of the mutation check
     - 96
     - 80
     - ``registers`` and ``reset_core`` at every seed

The line of a failed run gives its first error, for example on the
write-buffer fault:

.. code-block:: text

   bench-seeds: coalesce.seed1: FAIL (exit 1) ERROR at cycle 10566: coalesce:
   port 0 held 2 cycles in a burst of 6 to bank 0, popped every 3 cycles
   bench-seeds: 88 of 96 runs passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``egress_updates_per_cycle``
     - at least 0.99
     - 1.000
   * - ``single_port_updates_per_cycle``
     - at least 0.99
     - 1.000
   * - ``entry_to_egress_cycles``
     - at most 13
     - 9

From a random start state every run passes with seeds 4, 9 and 28, as
listed above. With these seeds ``ahb_hreadyout`` once stayed low through
the first fabric reset, until the AHB slave was changed.

To see that the checks fail on a faulty block, 16 faults were planted one
at a time in a copy of the RTL outside the repository, with the bench
before the sweeps of the mutation section below were added. Each was
caught by the runs listed.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Runs that failed
   * - rollover compared before the subtraction
     - ``throttle``
   * - pop read ignores the youngest buffered word
     - ``coalesce``, ``shed``
   * - head refill never takes the word written in the same cycle
     - eight runs
   * - credit count kept over a core reset
     - ``reset_core``, ``reset_both``
   * - one sequence number skipped
     - ten runs
   * - replay starts one word late
     - ``replay``, ``registers``
   * - ring test one word too wide before 512 words
     - ``replay``
   * - waiting reject dropped in contention
     - ``workload``, ``coalesce``, ``shed``
   * - ERROR response in one cycle
     - ``reset_core``, ``reset_both``
   * - wrong reset value of ``OVERLOAD_HIGH``
     - ``registers``
   * - coalesce events not counted
     - six runs
   * - ready high with one skid word held
     - ``coalesce``
   * - overload level never rises
     - ``workload``, ``shed``
   * - heads shed three cycles early
     - ``shed``
   * - pending read misses the clear of the same cycle
     - four runs
   * - address phase lost in the first cycle after ``hresetn``
     - ``reset_fabric``, ``reset_both``

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic from the RTL, and a mutant is caught when some run fails or
hangs. The first check of this bench left ten survivors in the first draw
and two in the second. Most sat in one slice, one session or one bank
that the directed runs did not reach, so the runs now sweep every slice,
session and bank where they touch one.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Before the sweeps
     - With the sweeps
   * - all modules
     - 26 of 30
     - 20
     - 29
   * - control logic
     - 14 of 20
     - 18
     - 20

In the check with the sweeps, one mutant of the first draw (the test
enable of a clock gate stuck at 0) was set aside by rule, because it shows
only in scan mode, and one was proved equivalent. Both were redrawn, and
the new ones were caught.

.. list-table::
   :header-rows: 1

   * - Survivor of the first check
     - Caught now by
   * - bucket 5 of session 2 in slice 2 held in reset
     - ``throttle``, total not 0 after a quiet window
   * - drop count of session 7 in slice 2 with bit 2 stuck at 0
     - ``throttle``, total not 0 after a quiet window
   * - charge in the rollover cycle lost (slice 3, session 7)
     - ``throttle``, total not 0 after a quiet window
   * - current bucket cleared at every charge (slice 3, session 6)
     - ``throttle``, total not 0 after a quiet window
   * - bucket charged only at rollover (slice 3, control draw)
     - ``throttle``, no bucket phase explains the reads
   * - a read of ``STALE_AGE[3]`` in slice 2 writes the held data
     - ``registers``, second read differs
   * - ``OVERLOAD_LOW`` bit 13 set by every write
     - ``registers``, ``shed``
   * - overload window count with bit 1 inverted
     - ``shed``, level steps at exact counts
   * - bank 2 of slice 3 forwards a buffered word of another slot
     - ``coalesce``, wrong version and payload at egress
   * - skid count of slice 2 never reaching two (control draw)
     - ``coalesce``, entries lost in long stalls

One survivor remains: in the notice unit of slice 1, the shed that is in
its bank read is counted inverted when the unit decides whether another
shed may be picked (mutant 9 of the first draw at the top). While the
notice port is contended, it holds a shed back by a cycle where none is in
the bank read and lets one through a cycle early where one is. That changes
which stale heads are shed rather than dispatched and which entries later
meet a full class queue, but every shed still gets exactly one notice and
one count. The shed counters, now compared with the shed notices after each
contention step of the ``coalesce`` and ``shed`` runs, match under the
mutant as well.

The mutant was planted in slice 1 alone in a copy of the RTL outside the
repository. Every run passed at seed 1, and ``coalesce`` and ``shed`` printed
the same progress lines and counts as on the RTL. Only ``workload`` shows it
at the pins:

.. list-table::
   :header-rows: 1

   * - ``workload``, seed 1
     - RTL
     - Mutant in slice 1
   * - slice 1 entries accepted
     - 2,820
     - 2,817
   * - slice 1 class-queue-full rejects
     - 180
     - 183
   * - slice 1 sheds
     - 1,648
     - 1,648
   * - slice 1 updates sent
     - 902
     - 899
   * - updates sent by all slices
     - 3,655
     - 3,649

The specification leaves free the cycle in which a shed is made and the
delay to its notice, so no check at the pins can tell the two apart.

Each of the ten survivors in the table was also planted by hand in a copy
of the RTL outside the repository, and the run listed failed on it. The
saturated-bucket check was seen to fail on a copy whose bucket did not
saturate.

The check of the present RTL draws at each level, and the slice's mutants
are carried by all four slices of the top's bench. An earlier bench left
two survivors of 30 at the slice level, which the table after the next one
lists. The table gives the figures of that check, of the check with the
bench before its drive order was fixed, and of the check with the bench of
this revision, all on the same draws.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Needed
     - Earlier bench
     - Before the drive order
     - This bench
   * - ``mqa_slice``
     - all modules
     - 26 of 30
     - 28
     - 30
     - 30
   * - ``mqa_slice``
     - control logic
     - 14 of 20
     - 20
     - 20
     - 20
   * - ``cordoba_mqa``
     - all modules
     - 26 of 30
     - 29
     - 29
     - 29
   * - ``cordoba_mqa``
     - control logic
     - 14 of 20
     - 20
     - 20
     - 20

At the top one mutant was proved equivalent, one was set aside by rule and
redrawn (a clock gate's test enable stuck at 0), and the survivor is the
notice-unit mutant above.

.. list-table::
   :header-rows: 1

   * - Survivor of the slice's check
     - Caught now by
   * - every throttle read also returns ``LIMIT[n]`` in bits ``[19:0]``
       before the later decodes, so ``BUCKET_CYCLES`` reads bits
       ``[19:16]`` of ``LIMIT[0]`` (0xF after reset)
     - ``reset_core`` and ``registers``, ``BUCKET_CYCLES`` compared in all
       32 bits
   * - a bank write made straight to the macro is also kept in the write
       buffer until the next cycle without a pop
     - ``coalesce``, a burst that meets two pops is held

The first fault shows only in bits that the register map leaves outside the
field, and reads of unmapped slice words never reach the throttle, so only
the whole-word compare of ``BUCKET_CYCLES`` sees it. The second leaves data
and order intact, because the kept copy equals the macro word and drains
before any newer write of its bank. It makes the buffer full one pop early,
so the entry stage stalls where the specification allows no stall. A burst
of 2P entries against pops every P cycles holds the port under the fault
unless the first entry of the burst meets a pop. The step relies on the
pops following the returned credits at a fixed delay while one slice alone
has words in the merger. The interface specification states that delay
(Egress, Credits), and the credit race of the ``coalesce`` run checks it at
the pins before the bursts.

Both were planted by hand in copies of the RTL outside the repository, the
second in every bank and, as the check draws it, in bank 3 alone. The
``registers`` and ``reset_core`` runs failed on the first, and the
``coalesce`` run on the second (in bank 3 alone, 7 to 9 of the 10 bursts of
each slice were held). The same runs pass on the RTL. With the bench of
this revision, the copy with the fault in every bank holds 5 to 10 of the 10
bursts of each bank at seed 1.

Coverage
--------

The sign-off command measures line and branch coverage of the bench's runs
at each level. The goal is 90% of each, with every exclusion reasoned, and
the configurations list no exclusion. The command leaves out one point in a
constant function.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``mqa_slice`` (the four slices in the top's bench)
     - 99.0%
     - 99.3%
   * - ``cordoba_mqa``
     - 100%
     - 100%

Coverage is part of the checks of every landing from RTL freeze on.

What is not covered
-------------------

* A charge of a saturated bucket is checked in one session of one slice
  only, because each costs 77 us of simulated time. The compare of a
  saturated window total with ``LIMIT`` is not checked.
* Version wrap after 65,535 accepted entries of a session, and a replay
  start whose low bits alias a number 65,536 back.
* Exact timing inside the block. Throttle outcomes near a rollover are
  checked only in runs without entry stalls, because a stall moves the
  throttle cycle. The cycle in which a shed happens is bounded only from
  below, which leaves the surviving mutant of the notice unit unseen, and
  the cycle in which a ``LIMIT`` write takes effect only to its access.
* Strict priority between classes is checked only while a full slice
  drains with no new entries. Round-robin fairness of the merger is not
  checked.
* Overload window counts between 0 and a full window. The bench checks the
  level at exact counts only with no congested cycle and with every cycle
  congested, because the pins cannot set a given number of congested
  cycles in a window.
* Unaligned addresses and real AHB bursts. ``ahb_hburst`` and
  ``ahb_hprot`` are only driven with random values.
* The order between a reject notice and a shed notice, and the delay from
  an event to its notice, which the specification leaves free.
* Scan. ``scan_en`` and ``scan_mode`` are held low, and the scan shift
  simulation is a separate script.
* The delay from ``credit_return`` to the pop itself. The pins show only
  its difference from the entry path, through the requote race of the
  ``coalesce`` run.

Engineering change 1
--------------------

Release 1.2 adds the crossed-quote reject (:doc:`interface`, Admission and
Notices). The bench and model for it are a patch, ``eco/change1_bench.patch``,
beside the RTL patch of the change. ``make eco1-sources`` applies both to a
copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``, and the design files of
the four changed builds (``designs/*_eco1.json``) run that copy. ``tb/``
stays as released.

The model tells a crossed entry from its word alone: both quantities are
non-zero and the bid tick price is at least the ask tick price, compared
unsigned. A kind-0 notice must name a crossed entry, and a crossed entry
must get a kind-0 notice, or a kind-1 notice when its window is full. It
never gets a class-queue-full notice, a version or an egress word. Its
charge counts in the window check like any other, so a crossed entry with a
kind-0 notice must also be below its ``LIMIT``. Because the register compare
at the end of every run holds ``COUNT_THROTTLE`` to the kind-1 notices, an
event pulse for a crossed reject fails it.

Crossed quotes in the traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only the ``workload`` run draws crossed quotes in its traffic, 5% of the
entries of every port. The draw comes from a generator of its own, so the
series, classes and requotes stay those of the released workload. At seed 1
each port gets 125 to 159 kind-0 notices for its 3,000 entries, and the run
still prints 1.000 for ``FIGURE egress_updates_per_cycle``, because four
ports offer four entries a cycle against one update at egress.

A crossed quote moves the port's serial to its ask price and bids the same
price, one tick more or, in one draw of four, up to 2^30 ticks more, with
both quantities non-zero. Every other entry keeps the serial as its bid
price, and an ask drawn at or below it is inverted, which puts it above any
serial. No other run offers a crossed quote unless it asks for one. Notices
are traced to their entry by the entry reference and egress words by the
session's version, and the serial, in the bid or in the ask, still keeps
every generated payload apart.

The outcome-checking runs offer no crossed entry, because a crossed entry
never leaves. With 5% of its entries crossed, about 75 of the 1,500 series of
``single_port`` would get a notice instead of an update, and the run would
fall to about 0.95 updates a cycle against its bar of 0.99. The ``latency``
run would fail on any seed that drew one of its four entries as crossed.

Runs of the change
^^^^^^^^^^^^^^^^^^

Each case of the change has a run of its own. Every run ends with the
counter compare, so none of them may raise an event for a crossed reject.
The sign-off command allows a bench twelve runs, and the released bench has
twelve, so the change's runs form a second bench of the same top
(``[[extra_bench]]`` in each changed build's sign-off configuration). The
command's bench check runs the twelve released runs. The mutant and coverage
checks run both benches, and each run must pass there with no mutant on,
but a release run leaves the second bench out. ``make eco1-bench-seeds``
runs all nineteen at eight seeds each.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it does and checks
     - Specification
   * - ``crossed_equal``
     - On every port and for every bit b of the price, a bid one tick below
       an ask of 2^b (accepted, must leave with its prices), equal prices of
       2^b and equal prices with bit b alone clear (both crossed). Pairs with
       bit 31 set, such as a bid of 0x8000_0000 against an ask of
       0x7FFF_FFFF (crossed) and a bid of 0 against 0xFFFF_FFFF (accepted),
       show that the compare is unsigned.
     - Admission, Notices
   * - ``crossed_one_sided``
     - On every port, crossed prices with the bid quantity, the ask quantity
       or both zero (accepted and sent), and crossed prices with each bit of
       either quantity alone set (crossed).
     - Admission
   * - ``crossed_pending``
     - With no credit, 16 pending slots of every port get a crossed requote
       with another class, and half of them a plain requote after it.
       ``QUEUE_DEPTH`` of every class must not move, the pending version must
       leave, and a later requote gets the next version. Then, with credit,
       crossed requotes 0 to 9 cycles behind the first quote in every bank
       race the pop of their slot.
     - Admission, Where requests meet
   * - ``crossed_window``
     - ``LIMIT`` 4 with a crossed entry among the four that fill the
       window, then crossed and plain entries over it, which must get kind
       1 and count in ``COUNT_THROTTLE``. Crossed entries at ``LIMIT`` 0 get
       kind 1 as well. ``WINDOW_TOTAL`` counts every entry.
     - Admission, Throttle
   * - ``crossed_stall``
     - Pops read bank 0 of slice 0 every cycle, two new series fill its
       write buffer, and a burst of 24 crossed entries for that bank must
       pass one a cycle. A copy of the RTL in which a crossed entry waits
       for the bank fails here. Crossed requotes, plain requotes and new
       series of the bank follow until the port is held for two cycles.
     - Where requests meet
   * - ``crossed_shed``
     - Stale class 0 heads are shed every cycle at level 1 while every port
       offers crossed entries back to back, then crossed and throttled
       entries at random gaps. Every reject and every shed gets its notice,
       and the port must be held by the contention.
     - Notices, Where requests meet
   * - ``crossed_back_to_back``
     - Twelve back-to-back entries of one session, crossed and plain, on a
       pending slot among others, against ``LIMIT`` 10, so that the last two
       are throttled, and an alternating stream of 80. Every entry charges,
       and the accepted ones get versions 1, 2, 3 and so on.
     - Admission, Throttle

Results of the change
^^^^^^^^^^^^^^^^^^^^^

On the changed RTL the twelve released runs pass in the sign-off bench
check and the seven runs of the change pass in its mutant check, at the
slice level and at the top. The figures stand as released: 1.000 updates a
cycle in ``workload`` and in ``single_port``, and 9 cycles in ``latency``.
Coverage is 99.0% of lines and 99.3% of branches at the slice level and
100% of both at the top. The mutation check catches 30 of 30 and 20 of 20 at
the slice level, and 29 of 30 and 20 of 20 at the top, where the survivor is
the notice-unit mutant described above. Three of the drawn mutants sit in
the new logic, and the released runs catch each of them (the mutant check names
the first run that fails):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Caught by
   * - ``mqa_slice``
     - the two-sided test of the crossed-quote check inverted
     - ``workload``
   * - ``mqa_slice``
     - ``take & in_reject`` inverted in the throttle event of the slot
       store, which then pulses in idle cycles
     - ``latency``
   * - ``cordoba_mqa``
     - ``~window_reject`` inverted in the crossed-only flag of slice 3,
       so that a crossed entry below its window gets kind 1
     - ``workload``

To see that the runs of the change fail on a block without it, the patch of
the bench was applied to a copy of ``rtl/`` and ``tb/`` as released, outside
the repository, and every run was built and run on it at seed 1.

.. list-table::
   :header-rows: 1

   * - Runs
     - Result on the released RTL
   * - the seven ``crossed_*`` runs
     - fail, six with crossed entries that got no notice and were sent,
       ``crossed_shed`` because no reject contends with the sheds
   * - ``workload``
     - fails, crossed entries without a notice
   * - the other eleven released runs
     - pass, since they offer no crossed entry

Spare cells
-----------

Release 1.3 keeps the function of release 1.2, so its four sign-off
configurations run the RTL and bench of engineering change 1 from
``build/eco1/src``, with the second bench of the change's runs. The spare
cells add no function: every spare input is tied low and every output is
open, so the equivalence and RTL checks compare the spare netlists with the
synthesis and RTL of release 1.2, and the gate-level runs pass on them.

The project's own checks of the layout read the spares as follows.

* ``make spare-reach`` reads each level's final layout and fails where a
  standard cell has no spare cell within 30 um along the rows and columns,
  where a control island is missing or stands more than 10 um from the
  registers that it serves, where an island does not hold its mix in LVT, or
  where a spare input is not on its island's tie-low net or a spare output
  drives a net. ``make spare-reach-bad`` takes one light island (``r0c1``)
  out of the base slice, which leaves 26 cells out of reach, and apart from
  it the ``notice`` control island, and the check fails on both.
* The scan flush through every chain counts apart the spare flops
  (``spare_<island>_flop_<n>``) whose clock, scan input and scan enable a
  tie-low cell drives, and still fails on any other flop that is on no
  chain. The clock check and the flat budget check leave out spare flops
  whose clock pin a tie-low cell drives. A flop tied that way under any
  other name fails all three.

``make spare-checks-bad`` gives one spare flop of the base slice's
``notice`` island a functional name (``notice_tied_held``) in the netlist,
DEF and SPEF. The scan flush, the clock check and the flat budget check each
fail on it, where their release 1.3 versions had passed the same input
(run 032).

Engineering change 2
--------------------

Release 1.4 mends the stale flags of the dispatcher. A head of a class below
the overload level is stale when its age is greater than that class's
``STALE_AGE`` (specification, Overload and shedding), and the pick must see
that of the head that it picks in the same cycle. Release 1.3 built the flag
a cycle ahead from the head that the class held, and cleared it whenever the
head changed, so a new head was never stale in the cycle after a pop of its
class. Two runs of the change's bench patch (``eco/change2_bench.patch``)
show it from the pins. Each runs on all four slices in turn, each slice from
a core reset of 20 cycles, so that the link starts with no egress credit.
The seed changes only the payloads and the phase of ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it does and checks
     - Specification
   * - ``stale_dispatch``
     - Seven class 3 entries fill the slice's merger buffer, then 40 class 0
       entries with distinct slots follow, one a cycle, with
       ``OVERLOAD_HIGH`` at 0xFFFF and ``STALE_AGE[0]`` at 5.
       ``QUEUE_DEPTH`` must read 40 and 0 for classes 0 and 3. Twenty
       cycles after the last entry is queued, level 1 is forced, and
       ``credit_return`` pulses for 64 cycles and then returns one credit a
       word. Exactly 40 class 0 shed notices and no other shed must follow,
       no class 0 word may leave at egress, the seven class 3 words must
       leave, and every slot must leave exactly once.
     - Overload and shedding, Credits
   * - ``stale_order``
     - With no credit, seven class 3 words fill the merger buffer,
       ``STALE_AGE`` is 10 for every class and ``OVERLOAD_HIGH`` 0xFFFF, and
       20 entries alternate between classes 0 and 1. Forty cycles after the
       last one is taken, level 2 is forced. The shed notices must name the
       classes in the order of ten 0s and then ten 1s, and only the class 3
       words may leave at egress once seven credits are returned.
     - Overload and shedding

Both runs end with the reference model's reconcile and the counter compare.
The reference model itself does not see the fault, since it checks only that
a shed head was stale and below the level. The two runs join the seven runs
of engineering change 1 in the second bench of the sign-off configurations
of release 1.4 (``[[extra_bench]]``), so the mutant and coverage checks run
them and a release run leaves them out. ``make eco2-bench-seeds`` runs all
21 runs at eight seeds each on the patched sources.

``make eco2-bench-before`` applies the bench patch to the RTL of release 1.3
and runs both at seeds 1 and 2 and from a random start state. All six runs
must fail with the faults above, and they do: ``stale_dispatch`` gets 6 or 7
sheds and then sends the other class 0 words at egress, and
``stale_order`` sheds the classes in the order 0, 1, 0, 1 and so on.

On the patched RTL the twelve released runs pass in the sign-off bench
check and the nine runs of both changes in its mutant check, at both levels
and in every build (run 033). Coverage is 99.1% of lines and 99.3% of
branches at the slice level and 100% of both at the top. The mutation check
catches 30 of 30 at the slice level and 29 of 30 at the top, where the
survivor is again mutant 9, the notice-unit mutant described above.
``make eco2-bench-seeds`` passed all 168 runs.
