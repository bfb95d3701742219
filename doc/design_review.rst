Design review
=============

The plan was reviewed against the requirements before design work began
(R1 to R9), again once the interface specification had been written
(I1 to I6), and a third time when engineering change 1, the crossed-quote
reject, was added to the plan (E1 to E3), and a fourth time when the spare
cells of release 1.3 were added (S1 to S5). Every row is a fault shown with a concrete case. The plan was
fixed in each case and no requirement was eased. A test marked planned does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An entry for slot S is popped from an empty class head, and its read
       and clear start in the cycle in which a requote of S reaches the slot
       store. The requote's write wins the bank, so the read slips a cycle
       and returns the requote, which its own queue word later sends again.
       The first quote is never sent.
     - high
     - The pop read always wins its bank and is atomic with its pending
       clear. A colliding entry write waits in a two-word write buffer for
       that bank, and a pop of a slot with a buffered write takes the
       youngest buffered word.
     - ``model/mqa_slot_pipeline.m``, ``test=coalesce``
   * - R2
     - With a registered ready at both ends of the dispatch port, a slice
       learns of a free register six cycles after a pop, so one active port
       sends about a third of an update a cycle. Without that wait, words in
       flight are overwritten.
     - high
     - The dispatch port runs on credits (``disp_credit``), and the merger
       holds a buffer for each slice as deep as the credit loop. Those flops
       are counted beside the top's own cells.
     - ``test=workload``, ``test=single_port``
   * - R3
     - A stall in cycle T lowers the ready of the slice, but
       ``entry{k}_ready`` falls at the pin only in T+2, so the entry taken in
       T+1 has no register to go to.
     - medium
     - ``entry{k}_ready`` comes from a slice register with no register in
       the top, and the entry register of the slice has a skid buffer for the
       word still in the west port register (two words since I1).
     - ``test=coalesce``
   * - R4
     - At overload level 1 with stale class-0 heads and no egress credit, a
       slice sheds every cycle while an over-limit session is rejected every
       cycle, which makes two notices a cycle on a port without ready. A
       class-full reject and a throttle reject of the next entry can also
       meet.
     - high
     - Both rejects are made in the slot-store stage. A shed pops only in
       a cycle whose notice slot is free, a waiting reject and a waiting shed
       take the slot in turn, and a waiting reject holds the entry stage.
     - ``test=shed``, ``test=coalesce``, ``model/mqa_slot_pipeline.m``
   * - R5
     - ``rst_n`` held low for 10 us during an AHB write keeps
       ``ahb_hreadyout`` low and lands the write after the reset. Or
       ``hresetn`` clears the request and its data while the core still
       sees the request, and the core writes a changing value into a limit.
     - high
     - Each reset is also synchronized into the other domain. While the core
       is in reset, the AHB slave answers core-register accesses with ERROR
       and withdraws its request. One four-phase handshake carries every
       access, and its held registers have no reset.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
   * - R6
     - The head and tail pointers of a class queue are gated on push and pop.
       An ``rst_n`` alone, asserted while class 0 holds 17 words, never
       reaches them, and the queue dispatches 17 stale words after the reset.
     - medium
     - A clock gate in front of a register bank with a reset value takes the
       synchronous reset into its enable.
     - ``test=reset_core``, ``test=reset_both``, ``scripts/four_state_reset.py``
   * - R7
     - About ten credits are in flight when ``rst_n`` falls. Credits that
       arrive during the reset are lost, or added to a reloaded full count,
       so the matching engine overflows or egress never resumes.
     - medium
     - ``egress_link_up`` is low from the assertion of the reset until the
       first cycle after it ends, and ``credit_return`` and
       ``replay_request`` are ignored meanwhile. The credit count, the
       sequence number and the ring restart from zero.
     - ``test=reset_core``, ``test=reset_both``
   * - R8
     - West pins were kept only out of the north strip, but the shorter
       slices of the late-change outline move the north row down about
       9 um, so pins in the upper part of the band face a slice, where the
       top has only vertical M7. The band common to both outlines also held
       too few M4 tracks for 908 pins.
     - high
     - The band grows to about 55 um (die about 420 x 280 um), the
       late-change outline is derived now, and west and east pins are placed
       only where both outlines have band, on M4 and M6.
     - ``scripts/check_floorplan.py`` on both outlines, and
       ``scripts/check_abstract_m7.py`` on the top's abstract of each
   * - R9
     - Class 2 holds word A in its head register and nothing in its macro.
       Entry B is written to the macro in the cycle in which A is popped, and
       the refill read returns the old contents, so a stale slot is
       dispatched or a later word C overtakes B.
     - medium
     - The head register is refilled from the word written in the same cycle
       whenever the macro holds no older word.
     - ``model/mqa_slot_pipeline.m``, ``test=queue``
   * - I1
     - The skid buffer of the entry stage held one word, so a stall of two
       cycles or more lost an entry already accepted at the pin.
     - high
     - Two skid words, and ``entry{k}_ready`` high only while the slice
       holds at most one entry word.
     - ``test=coalesce``
   * - I2
     - A shed notice carried the version of the queue word. After a
       replacement it named a superseded version, and the newest quote was
       dropped without a notice.
     - high
     - A shed reads the bank with its pending clear, like a dispatch and
       including buffered writes, and the notice carries the newest version.
     - ``test=shed``, ``test=coalesce``, ``model/mqa_slot_pipeline.m``
   * - I3
     - The use of credits by resent words was not defined, so a replay could
       overflow the buffer of the matching engine or hang egress.
     - high
     - Every egress word, new or resent, spends one credit, and the engine
       returns one for every word it receives, discarded words included.
     - ``test=replay``, ``model/mqa_messages.m``
   * - I4
     - A global-route limit of two thirds on M7 leaves the free third
       scattered, so the buses of the chip find no continuous track over the
       block.
     - medium
     - A fixed third of the M7 tracks is blocked over the full height for
       signals and supply landings, in both outlines, and left open in the
       LEF.
     - ``scripts/check_floorplan.py`` on both outlines, and
       ``scripts/check_abstract_m7.py`` on the top's abstract of each
   * - I5
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` rises met
       the slave still in its internal reset and was dropped with an OKAY
       response.
     - high
     - The address-phase register has no reset and records the phase.
       ``ahb_hreadyout`` stays low until the access is served after the
       reset ends.
     - ``test=reset_fabric``, ``test=reset_both``
   * - I6
     - A replacement for a pending slot with another priority class left the
       class of the slot undefined.
     - medium
     - The class of the first entry holds until dispatch or shed, for
       queueing, shedding and the class field at egress. The class of a
       replacement is ignored.
     - ``test=coalesce``, ``test=queue``, ``model/mqa_slot_pipeline.m``
   * - E1
     - Every run builds its entries in one generator. With crossed entries
       drawn there at 5%, about 75 of the 1,500 series of the single-port
       run get a kind-0 notice and never leave, so that run falls to about
       0.95 updates a cycle against its bar of 0.99, and the latency probe
       fails on any seed that draws the probe as crossed.
     - medium
     - Crossed entries are drawn in the workload's traffic only. Each
       directed case of the change has a run of its own, and the
       outcome-checking runs offer no crossed entry, so their bars stand as
       released.
     - the run list of the changed bench in :doc:`verification`
   * - E2
     - Port 0 sends session 1, handle 5, bid equal to ask at 1,000, both
       quantities 10. The changed 850 MHz builds send a kind-0 notice and
       store nothing, while a grade left as released accepts the entry and
       sends an egress word nine cycles later, although its notes call it a
       drop-in. A bench written from a specification that lists only kinds
       1 to 3 flags every crossed notice.
     - medium
     - The change is made on all three released layouts, the 1 GHz grade
       included. The specification describes the change, its rows for
       requests that meet, and the releases that have it.
     - ``signoff/mqa_slice_1ghz_eco1.toml`` and
       ``signoff/cordoba_mqa_1ghz_eco1.toml`` with the changed bench
   * - E3
     - Every scan flop drives its chain from an inverting output, so a
       chain's polarity is the parity of its length. The new flop joins one
       chain of each slice, so four chains at the top grow by one flop and
       flip polarity, and a tester program written for release 1.0 fails
       every compare on them.
     - medium
     - The scan shift simulation runs on each changed layout, and the new
       lengths and polarity are given to chip test in :doc:`integration`.
     - ``make eco1-checks`` on each outline
   * - S1
     - Engineering change 1 needed 101 cells, 38 of them inverters and 12
       wide ORs, in the slice's south-west corner. Two or three islands
       within 30 um hold about 50 cells with 6 inverters and no wide gate,
       and the change closed only after threshold swaps on its worst path,
       which metal cannot make. A uniform grid also puts few cells where
       control changes land.
     - high
     - The plan states the class of change that the spares serve (about 15
       gates and one or two flops in one region) and the changes that need
       base layers. Control islands with a second flop and wide decode gates
       stand beside the throttle's configuration and reject registers, the
       slot store's outcome registers, the notice unit and the read mux.
     - spare table in :doc:`integration`, ``make spare-reach`` on each build
   * - S2
     - The post-route timing stage swaps thresholds, sizes cells and inserts
       delay cells. At the grade's top its 10 ps hold margin acts on the
       +5.1 ps endpoint, so any run breaks the bounds of no resized and no
       extra cell.
     - high
     - The timing stage does not run on the spare stage. Timing at every
       level stays within 2 ps of release 1.2, and a move beyond that is
       fixed by moving the island or its tie route.
     - the before-and-after table of run 030
   * - S3
     - A spare flop on gate G's leaf clock, stitched between two flops of
       another gate, makes two links across gated branches. Such links needed
       4,152 hold buffers in the first full layout, and a metal-only change
       can add none, so shift fails hold at the fast corner.
     - high
     - A used spare flop joins a chain directly after a flop on its own
       gated clock, from an island near that gate's registers.
     - planned: the scan shift simulation and shift-mode hold of the
       first change that uses a spare flop
   * - S4
     - The design's scan flop is SDFHx1 (1.35 x 0.27 um), so an island of
       the first mix takes 2.1 um², not 1.6. Twenty islands take the base
       slice from 51.92% to 52.13%, and 27 reach the 52.2% bound.
     - low
     - The mix is given by cell (1.750 um² a light island, 2.420 um² a
       control island), and the count is derived from each layout before the
       first run, within the room under the bound.
     - ``make spare-floorplan-check`` on each spare slice
   * - S5
     - Hanging about 40 spare flops a slice on ungated leaves of the built
       tree changes the tree and its skew, which the ``[frozen]`` table
       keeps.
     - low
     - Spare flops stay tied and off the tree. The ``clock_tree`` item reads
       them as added flops, and the configurations list them under
       ``except`` with that reason.
     - ``frozen`` and ``clocks`` of the spare configurations
