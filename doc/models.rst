Protocol models
===============

Two Murphi models check the rules that the block's correctness rests on,
before and beside the RTL. The message model (``model/mqa_messages.m``)
follows whole updates from the slices through the merger, egress, the credit
link and the replay ring, and treats any message that a state does not expect
as an error. The slot-store pipeline model (``model/mqa_slot_pipeline.m``)
follows one slice cycle by cycle from the throttle to the bank read, with its
tables and only the stalls and bypasses that the plan states. Both are
checked with rumur at the smallest sizes at which requests collide.

Running the models
------------------

``make model`` runs ``model/run.sh``. It is not part of CI. The script needs
``rumur`` and ``gcc`` (``apt-get install rumur gcc``), generates each
verifier with one thread, compiles it with ``gcc -O2 -mcx16`` and runs it
with a limit of five minutes. Its output and logs go to ``build/model/``.

.. code-block:: sh

   make model                    # both models
   bash model/run.sh --faults    # both models, then every planted fault

With ``--faults`` the script also plants each fault listed in `Planted
faults`_ in a copy of its model under ``build/model/`` and passes only when
every copy fails with the expected message. The script fails when a model
fails, runs past its limit or a fault is not caught.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Property
     - Slot-store pipeline
     - Messages
   * - Ownership
     - A pending slot has exactly one queue word, a version is owed exactly
       while the slot is pending, and a queue word keeps the class of the
       slot's first entry. A pending clear of an idle slot is an error.
     - The same three rules in every slice. A pop of a slot that is not
       pending, and an accept over a version never sent, are errors.
   * - Data
     - Every dispatch and shed reads the newest version of its slot, whether
       from the bank or from the write buffer, and no version is sent twice.
       The window total equals the sum of its buckets.
     - A resent word equals the word first sent with its sequence number.
       Dispatch and egress credits are conserved, no credit exists before
       the engine's grant, and neither buffer is overrun.
   * - Order
     - A head is refilled only from a written macro word. Two notices never
       fall in one cycle, and no reject is held for more than three cycles.
     - New sequence numbers are consecutive, no series is reordered, a
       replay resends in order, and no new update leaves before the replay
       ends. The replay window equals the words sent.
   * - Drain
     - From every reachable state, some inputs lead to a state with no entry
       in flight, an empty write buffer and no pending slot.
     - From every reachable state, some inputs lead to a state with the link
       up, no replay, empty merger buffers and no pending slot.

Every cover of a model must be reached, or rumur fails the run. The covers
are listed in `Bench tests`_.

Sizes and results
-----------------

The default runs are the ones that ``make model`` makes. Times are from one
core of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 8 12

   * - Model
     - Size
     - States
     - Time
     - Result
   * - slot-store pipeline
     - 3 slots in one bank, 2 classes of capacity 2 (head register and one
       macro word), a 2-word write buffer, 2 dispatch credits, one session
       of 2 buckets that saturate at 1, limit 2
     - 79,656
     - 56 s
     - no error
   * - messages
     - 2 slices of 2 slots, 2 classes of capacity 1, 1 dispatch credit a
       slice, 2 egress credits, a ring of 2 words, replay start taken
       modulo 4
     - 280,638
     - 48 s
     - no error

Two wider runs were made once by hand and are not part of the script,
because one runs past the five-minute limit and the other takes about three
minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 8 12

   * - Model
     - Change from the default
     - States
     - Time
     - Result
   * - slot-store pipeline
     - 4 slots, class capacity 3 (two macro words)
     - 698,392
     - 880 s
     - no error
   * - messages
     - 2 dispatch credits a slice, 1 egress credit
     - 1,060,650
     - 185 s
     - no error

The wider pipeline run puts push and pop at full capacity and the wrap of
the macro pointers inside the explored space, but no cover confirms them
separately. It was made before the cover-only register ``last_clear`` was
added, which changes no check. The wider message run puts two words of one
series on a slice's dispatch path, which the series-order check needs. At
the default size that check cannot fail.

What the models leave out
-------------------------

The slot-store pipeline model leaves out:

* A second bank. Every slot sits in one bank, the worst case for the write
  buffer, so a read in one bank and a write in another are not checked.
  They do not interact.
* Macro pointer wrap at the default size, since the macro holds one word.
  The wider run covers a two-word macro.
* More than one session, and writes of ``LIMIT``, ``BUCKET_CYCLES`` and
  ``STALE_AGE``. Rollover and staleness are free inputs in every cycle.
  Staleness is one input for class 0, which stands for overload level 1
  with a stale head.
* The entry path ahead of the throttle (port register, skid buffer,
  ``entry_ready``) and the dispatch register and merger behind the bank
  read. Dispatch credits return at any time.
* Reset. The model starts from the reset state only.
* Prices, quantities and stamps. Bank and queue words carry only the slot
  and whether they hold the newest version.

The message model leaves out:

* The throttle window. Any entry may be rejected by the throttle, and the
  overload level and staleness are free, so any class-0 head may be shed at
  any time.
* Round-robin fairness of the merger, which may pick any non-empty buffer.
* The dispatch bus latency. A dispatch lands in the merger buffer at once,
  because the latency only lengthens the credit loop.
* A replay request in flight across a core reset. A request is one message
  that the block takes at once, so that case of F1 is argued, not modeled.
* The full sequence number, which is scaled to a ring of 2 words and a start
  taken modulo 4, and the refused-request counter, ``hresetn``, the AHB
  registers and the notice port.
* Egress word contents beyond the slice, slot and sequence number.

Neither model checks fairness under adversarial inputs. The three-cycle
bound on a held reject is a safety check and is the one exception.

What the models found
---------------------

With the rules below, neither model shows an ownership, data, order or drain
failure at these sizes. The message model found one hazard at the engine
interface (F1), which the interface specification now closes with a rule on
the matching engine.

F1. A ``credit_return`` pulse from before a core reset can arrive after the
link comes up again. The block ignores ``credit_return`` only while
``egress_link_up`` is low, so it counts such a pulse on top of the engine's
new grant and then holds more credits than the engine has buffer words. A
``replay_request`` sent before the link dropped has the same problem, and the
block cannot tell either from a new one. The model runs with the rule as an
assumption on the release of the reset. Without it (fault
``engine_not_flushed``), the counterexample is:

#. ``rst_n`` rises, and ``egress_link_up`` rises.
#. The engine starts its grant of 2 credits. Neither pulse has reached
   ``credit_return`` yet.
#. ``rst_n`` falls and rises again before either pulse arrives.
#. ``egress_link_up`` rises. The first old pulse arrives and is counted, and
   the engine then grants 2 credits again.

The block then holds 3 credits for an engine buffer of 2 words. The planted
fault stops earlier, at the first broken rule, because the old pulse of step
4 is counted before the engine's new grant. The rule in
:doc:`interface` (Credits) requires every pulse sent before the engine saw
the link fall to reach the pins while the link is down, which bounds the
engine's delay to the length of the core reset.

Decisions
---------

The plan left the following points open, and the models fixed them. Cycle
numbers in D1 to D9 are slot-store cycles. The decisions marked with the
specification are visible at the ports or registers and are stated in
:doc:`interface`. The others are internal to the slice or the top.

.. list-table::
   :header-rows: 1
   :widths: 6 74 20

   * - 
     - Decision
     - Where stated
   * - D1
     - An entry is decided in the slot store in cycle n. A head picked in
       cycle n has its bank read and pending clear in cycle n + 1, and a
       shed's notice is written in cycle n + 2, when the bank word is
       available. The dispatch credit is spent at the pick.
     - internal
   * - D2
     - An entry for a free slot is rejected as class-queue full only when
       its class holds the full capacity and is not popped in the same
       cycle. A push with a pop at full capacity is served, and the refill
       reads the macro address written in that cycle and gets the old word,
       as ``mqa_queue_ram`` guarantees. This puts the dispatcher's pick into
       the reject decision of the same cycle, which timing must allow for.
     - specification (Admission)
   * - D3
     - In a pop, the head register takes the macro word at the read pointer,
       read before the write of the same cycle. When the macro is empty and
       the class is pushed in the same cycle, the head takes the pushed word.
       A push into an empty class goes straight into the head register and
       can be picked in the next cycle.
     - specification (Coalescing and dispatch)
   * - D4
     - In every cycle in which its bank is not read, the oldest buffered word
       is written to the bank first. An entry write goes into the buffer when
       the bank is read in that cycle or the buffer held a word at the start
       of the cycle. A read takes the youngest buffered word of its slot. The
       entry stage stalls when the buffer held two words at the start of the
       cycle, even if one drains in it, so the stall comes from a register.
       A direct bank write past buffered words also passed the model, but
       the ordered rule is kept because it is simpler.
     - internal
   * - D5
     - A shed owns the notice slot of the cycle in which its notice is
       written. A reject that meets it is held in the slot store, which holds
       the entry stage, and is tried again in the next cycle. While a reject
       is held, no shed is picked, so every reject issues within three cycles
       of reaching the slot store.
     - internal, the turn-taking in the specification (Notices)
   * - D6
     - A held entry is decided again in every cycle until it leaves. A held
       class-full reject whose class is popped meanwhile is accepted instead,
       and a held write whose slot is cleared meanwhile becomes a new accept.
       Notices and events count the outcome of the cycle in which it takes
       effect.
     - internal
   * - D7
     - An entry is compared and charged in the cycle in which it moves from
       the throttle stage into the slot store, so a held entry is charged
       once. A rollover takes effect first in its cycle. The window total is
       charged only when the current bucket is, so a saturated bucket leaves
       the total unchanged and the total stays exactly the sum of the
       buckets. Otherwise the surplus would never leave the window.
     - specification (Throttle)
   * - D8
     - When an accept sets a slot's pending bit in the cycle in which the
       dispatcher clears it, the set wins, because the entry has already
       seen the clear through the bypass.
     - internal
   * - D9
     - A shed needs no dispatch credit and goes before a dispatch. When the
       heads of several eligible classes are stale, the lowest class is shed
       first. The models cannot tell this order apart, since with two
       classes only class 0 can be shed.
     - specification (Overload and shedding)
   * - D10
     - The count of words sent since link-up counts new words only. A start
       is accepted when the most recent sequence number with its 16 low bits
       is one of the last min(512, words sent). A start equal to the low bits
       of the next sequence number names a word 65,536 back and is refused.
       An accepted replay resends from the start to the newest word sent,
       inclusive.
     - specification (Replay)
   * - D11
     - The word with sequence number q is held at ring index q mod 512, in
       the macro chosen by q[0]. A resent word is read from there and keeps
       its own sequence number with the replay flag set.
     - specification (Replay), the index internal
   * - D12
     - A valid request during a replay restarts it at its own start, and its
       end is the same, because no new word is sent during a replay. A
       refused request leaves the running replay alone and is only counted.
     - specification (Replay)
   * - D13
     - A slice spends its dispatch credit at the pick, and the merger returns
       it when the word leaves the merger buffer for egress.
     - specification (Slice ports)

Planted faults
--------------

Each fault below is planted by ``model/run.sh --faults`` in a copy of its
model and must be caught with its message. Each counterexample is written as
bench steps. Handles H0, H1 and H2 belong to one session and one bank (for
example handles 0, 4 and 8 of session 0), entries are class 0 unless stated,
and versions count from 1 after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Fault
     - Caught as
     - Counterexample
   * - ``no_forwarding``: the read ignores the write buffer
     - dispatch or shed read an old version
     - Cycle n, H1 is accepted into the empty class head. Cycle n + 1, H0 is
       accepted and H1 picked. Cycle n + 2, H0 is quoted again while the
       read of H1 holds the bank, so the requote waits in the write buffer,
       and H0 is picked. Cycle n + 3, the read of H0 must forward the
       buffered requote. Expect dispatches of H1 version 1 and H0 version 3,
       and never H0 version 2.
   * - ``no_refill_bypass``: the refill always reads the macro
     - head refilled from an empty macro word
     - Cycle n, H1 is accepted into the empty class head. Cycle n + 1, H0 is
       accepted into the same class while H1 is picked. Expect dispatches of
       H1 and then H0, one cycle apart.
   * - ``no_clear_bypass``: the pending read misses the clear of the same
       cycle
     - a version is owed exactly while the slot is pending
     - Cycle n, H1 is accepted. Cycle n + 1, H1 is picked. Cycle n + 2, H1 is
       quoted again in the cycle of its clear. Expect two dispatches of H1,
       versions 1 and 2.
   * - ``forward_oldest``: the read takes the oldest buffered word
     - dispatch or shed read an old version
     - Cycle n, H1 is accepted. Cycle n + 1, H0 is accepted and H1 picked.
       Cycle n + 2, H2 is accepted into the buffer behind the read of H1 and
       H0 is picked, which spends both dispatch credits. Cycle n + 3, H2 is
       quoted again behind the read of H0, and with overload level 1 and a
       stale class-0 head, H2 is picked for shedding. Cycle n + 4, H2 is
       read with two buffered words of H2. Expect a shed notice for H2 with
       version 4.
   * - ``no_reject_turn``: sheds are picked while a reject waits
     - reject held more than three cycles
     - With overload level 1, stale class-0 heads and no dispatch credit,
       sheds are picked in consecutive cycles while an entry of a session
       over its limit reaches the slot store. Hold ``disp_credit`` back, keep
       class 0 stale, queue a new class-0 series every cycle while one
       session stays over its limit, and check one notice for every reject
       and every shed, never two in one cycle.
   * - ``update_during_replay``: egress does not wait for the replay
     - new update sent before the replay finished
     - The link comes up. Slices 0 and 1 each dispatch one update, and the
       engine has returned one credit. Slice 1's update leaves as sequence
       number 0. A replay request with start 0 arrives, then a second
       credit. Expect sequence number 0 again with the replay flag set, and
       then slice 0's update as sequence number 1.
   * - ``credit_kept_over_reset``: ``rst_n`` does not clear the credit
       count
     - no egress credit before the grant
     - The link comes up and the engine returns one credit. ``rst_n`` falls.
       Expect the credit count to restart at 0, so no egress word is sent
       after link-up until the engine grants again.
   * - ``ring_not_restarted``: the start is checked against the ring size,
       not the words sent
     - replay window differs from the words sent
     - The link comes up and no egress word has been sent. A replay request
       with start 2 arrives. Expect it to be refused and counted, and no
       egress word.
   * - ``engine_not_flushed``: the engine's rule of F1 is dropped
     - no egress credit before the grant
     - As in F1. Hold ``rst_n`` low for exactly 16 cycles while the bench's
       engine has credits in flight at its longest allowed delay, and check
       that the block never has more egress words outstanding than the
       engine granted since the last link-up.

Bench tests
-----------

Every counterexample and every scenario that the models reach becomes a
case of the top-level bench (:doc:`verification`). The bench selects its
runs with ``+test=NAME``, and every case below has a run.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 25 45

   * - Case
     - Bench run
     - Note
   * - F1, ``engine_not_flushed``
     - ``reset_both``, ``reset_core``
     - both resets at minimum length with the engine returning credits late
       and through the link-down time
   * - ``no_forwarding``
     - ``coalesce``
     - a requote behind a pop of its bank, in every bank
   * - ``no_refill_bypass``
     - ``coalesce``, ``queue``
     - two series of one class leave in consecutive cycles
   * - ``no_clear_bypass``
     - ``coalesce``
     - requotes one, two and three cycles after the first quote
   * - ``forward_oldest``
     - ``shed``, ``coalesce``
     - reached by requotes racing sheds in one bank (``shed``) and in every
       bank of every slice (``coalesce``), with no directed sequence
   * - ``no_reject_turn``
     - ``coalesce``, ``shed``
     - one notice for every reject and shed. The three-cycle bound is
       internal, and only the model checks it.
   * - ``update_during_replay``
     - ``replay``
     - the replay goes before an update that waits for the next credit
   * - ``credit_kept_over_reset``
     - ``reset_core``
     - reset with credits held and in flight, grant delayed after link-up
   * - ``ring_not_restarted``
     - ``replay``
     - one credit and no word sent, every start refused

.. list-table:: Scenarios
   :header-rows: 1
   :widths: 40 30 30

   * - Scenario (design review case, model cover)
     - Model
     - Bench run
   * - R1, requote while its word is popped, meeting the pending clear, and
       in the cycle after the clear
     - slot-store pipeline
     - ``coalesce``
   * - R1, read forwarded from the write buffer, requote behind a buffered
       word of its slot, entry stalled by a full write buffer
     - slot-store pipeline
     - ``coalesce``
   * - R9, push into an empty class, push and pop at depth one and two
     - slot-store pipeline
     - ``queue``
   * - R4, reject waits for a shed notice, shed held back by a waiting
       reject
     - slot-store pipeline
     - ``coalesce``, ``shed``
   * - Replacement with a different class
     - both
     - ``coalesce``, ``queue``
   * - Class-queue-full reject
     - slot-store pipeline
     - ``queue``
   * - Push at full capacity with a pop of the class in the same cycle (D2)
     - slot-store pipeline, wider run
     - ``queue``
   * - Charge of a saturated bucket
     - slot-store pipeline
     - ``throttle``
   * - Replay requested during a replay
     - messages
     - ``replay``
   * - Replay start outside the ring
     - messages
     - ``replay``
