033 Release 1.4: engineering change 2, a new run of both levels
================================================================

Two faults of release 1.3 needed a change of the RTL and of the constraints
of a laid-out design: stale heads were dispatched or shed out of order after
each pop of their class, and ``scan_en`` was timed in no sign-off mode. Both
are mended in one change, laid out once, in all three builds.

The failing cases
-----------------

``eco/change2_bench.patch`` adds two runs to the testbench, each on all four
slices in turn and checked at the notice and egress pins (verification
plan, Engineering change 2). On the RTL of release 1.3 (``make
eco2-bench-before``, seeds 1 and 2 and one random start state) all six runs
fail::

   bench-seeds: stale_dispatch.seed1: FAIL (exit 1) ERROR at cycle 276: stale_dispatch: slice 0 gave 6 shed notices, 6 of class 0, expected 40 of class 0
   bench-seeds: stale_dispatch.seed2: FAIL (exit 1) ERROR at cycle 273: stale_dispatch: slice 0 gave 7 shed notices, 7 of class 0, expected 40 of class 0
   bench-seeds: stale_order.seed1: FAIL (exit 1) ERROR at cycle 264: stale_order: slice 0 shed classes in the order 01010101010101010101, expected ten of class 0 and then ten of class 1

In case A, 6 or 7 class 0 words are shed, one every second cycle, until
dispatch credit reaches the slice, and the other 33 or 34 leave at egress
with level 1 forced. In case B the sheds alternate between classes 0 and 1.

Cause and change
----------------

``mqa_dispatcher`` registered the stale flag of each class a cycle ahead from
the head that the class held, and cleared it whenever the head changed
(``~head_load``). After a pop the new head was therefore not stale for one
cycle, however old it was. In that cycle the pick shed a higher class or,
with credit held, dispatched the head, which cleared the flag again at the
next pop. ``eco/change2_rtl.patch`` builds the flag for the word that heads
the class in the next cycle: the word that the head register loads when
``head_load`` is set (refilled from the queue memory, or the pushed word),
else the head itself. Both ages are judged in parallel and the pop only
chooses between them, so the pick sees the age of the head that it picks,
and the long path through the pick does not grow. ``mqa_class_queue`` hands
the next word's arrival stamp and whether the class has a head next to the
dispatcher (``next_stamp``, ``next_valid``). No other pick or decision of
the RTL uses a flag built for an earlier head.

In the shift constraints of both levels, ``scan_en`` is no longer held at 1.
At the top it is one of the core inputs with 2,500 ps of input delay, as the
flow constraints' comment and the top floorplan document had said. At the
slice it has 5,000 ps, half the period, as the chain inputs have, since it
comes from the tester's pin through the top with no register.

Why a new run
-------------

Synthesized alone, the dispatcher grows from 1,295 cells (183.4 um²) to
1,410 (196.1 um²): four more age compares of a 17-bit subtraction, a 16-bit
compare and two 16-bit equalities each. The spare islands of release 1.3
serve a change of about 15 gates and one or two flops, so the change could
not be made in metal. Both levels of the three builds were laid out again
from the patched RTL with the released flow, which now reads
``build/eco2/src`` (``make eco2-sources``).

The new run has no spare islands. Each step below was judged on the routed
slice's utilization, the floorplan check's 51.8 to 52.2% for the base
outline and the grade and the 52.2% bound of the island plan:

.. list-table::
   :header-rows: 1

   * - Trial
     - Base slice
     - Grade slice
     - Outcome
   * - released flow, one synthesis build
     - 52.05%, 52.26% with islands
     - 52.38%
     - the grade over its window, the islands over the bound
   * - slice two rows higher (114.75 um)
     - 51.79%, 51.99% with islands
     - 52.10% with islands
     - the top's floorplan check fails: the pin band that both outlines
       share starts at the base slice's north edge (115.29 um), so the pins
       would move
   * - memory clock levels chosen after a first setup repair
     - 52.2% (over)
     - 52.27%
     - dropped
   * - four synthesis builds, the best kept (``SLICE_SYNTH_TRIES = 4``)
     - 52.07%, 52.28% with islands
     - 52.12%, 52.31% with islands
     - kept, without islands

The grade's excess in the first run came from its hold cells: 1,148 against
662 in the base slice, 456 of them on memory inputs, because the tree hook
left two banks at their leaves when their input setup slack read 33.8 ps
short before repair. With four synthesis builds (19,462 cells and
9,770.9 um² in the base slice against 20,355 and 9,786.6 um² with one) the
grade lands at 52.12%. Synthesis of a slice takes about 15 s with four
builds. The late slice fills 55.82% of its core, under its 56%.

With the islands the base slice would fill 52.28% and the grade 52.31%, so
release 1.4 holds none. A later change to it needs base layers, and the
plan's spare section says so. The spare stage, its checks and the release
1.3 configurations stay in the tree for release 1.3.

Sign-off runs
-------------

The first whole runs of the six configurations ran with ``--record`` in the
project build, on the layouts of commit ``8afa4c6`` less its crossing entry
(excerpts in ``signoff/reports/*_eco2*.txt``). The slices gave SIGNOFF PASS,
29 checks each, 28 passed and ``record`` written. Each top gave SIGNOFF FAIL
on two items::

   FAIL  crossings    7 of 8 items passed
         fail unlisted/shift: 5 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_reset.u_fabric_sync.first_stage (hclk), ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.2703 % (at most 2), 22.9 mV at u_slice2 (94.77, 58.326)
         fail drop/VSS: 2.8561 % (at most 2), 20 mV at u_slice1 (293.49, 229.38)

With ``scan_en`` free in ``shift``, the crossing check searches that mode for
the first time, and the entry of the raw resets named ``func`` alone. It now
names both modes (commit ``8afa4c6``), and ``--only crossings`` on the base
top passed 8 of 8. The ir item reads each slice's node as in every release:
3.27% and 2.86% (base), 3.95% and 3.02% (late), 3.62% and 3.16% (grade). It
stands as a ``tool:`` row, and ``make eco2-ir-total`` gives 1.45% and 1.51%,
1.72% and 1.55%, 1.68% and 1.61%.

.. list-table:: Timing against release 1.3 (run 031), worst slack in ps, 1.3 / 1.4
   :header-rows: 1

   * - Figure
     - Base
     - Late
     - Grade
   * - slice setup (SS)
     - +48.3 / +108.0
     - +58.3 / +54.2
     - +54.8 / +62.6
   * - slice hold
     - +10.7 / +6.5
     - +4.3 / +9.7
     - +8.5 / +10.2
   * - top setup (SS)
     - +101.8 / +101.6
     - +119.5 / +124.5
     - +88.0 / +45.2
   * - top hold
     - +11.6 / +7.3
     - +14.3 / +9.9
     - +5.1 / +9.7
   * - flat setup (SS)
     - +18.8 / +64.4
     - +38.2 / +46.8
     - +37.5 / +4.3
   * - flat hold
     - +9.5 / +8.2
     - +13.3 / +9.5
     - +8.8 / +0.8
   * - ``scan_en`` setup in ``shift``, slice / top
     - not timed / +4,473 / +5,651
     - not timed / +4,498 / +6,414
     - not timed / +4,548 / +6,506
   * - ``scan_en`` hold in ``shift`` at FF, slice
     - not timed / +48.9
     - not timed / +34.0
     - not timed / +37.8
   * - slice utilization
     - 52.1% (with islands) / 52.07%
     - 55.3% / 55.82%
     - 52.1% / 52.12%
   * - power, slice and top (mW)
     - 51.05, 227.5 / 50.98, 227.3
     - 50.74, 226.2 / 51.17, 228.2
     - 56.30, 250.0 / 56.45, 250.7

The worst ``shift`` setup path of every level now starts at ``scan_en``.
At the top no ``scan_en`` path is among the ten worst ``shift`` hold paths,
whose worst is +7.3 / +9.9 / +9.7 ps. The slice hold figures of ``scan_en``
come from a timing of the routed slice with ``constraints/mqa_slice*_shift.sdc``
at FF.

A new run has no ``[frozen]`` table: no cell of release 1.3 is kept. The
frozen figures of release 1.3 (run 030) therefore have no counterpart.

Own checks
----------

The pin rule, the four-state reset of the patched RTL, the scan flush
through every chain, the SLVT share (grade 3.63% slice, 6.44% top), clock
insertion, the floorplan check of each routed slice, the late-change
equivalence, every own check on its bad input and the IR sum passed.
``make eco2-bench-seeds`` passed 168 of 168 runs and
``make eco2-bench-before`` saw all six runs fail on release 1.3. The pin
table of the integration notes, written again from the new abstracts, came
out unchanged.

Two items stand open:

* The grade top's Liberty view fails the view check: ``ahb_hresp``'s minimum
  clock-to-output is 372.45 ps in the view and 385.79 ps in flat timing,
  13.34 ps apart against the 10 ps limit. The port is driven from
  ``output878`` through ``rebuffer7181`` (BUFx8) and 118 um of wire up the
  channel, 39.6 ps of wire delay in flat timing. The base top, whose port
  buffer drives the wire itself, differs by 0.23 ps. No fix was tried.
* The grade's flat timing is thin: setup +4.3 ps (``u_egress.egress_word[0]``
  to ``egress_data[0]``, through a hold buffer) and hold +0.8 ps at SS
  (``entry1_data[108]`` to ``g_west[1].u_west.slice_entry_data[108]``).

Clean rebuild
-------------

Commit ``611d307`` was cloned into ``/var/cache/cordoba/release14`` and
rebuilt with ``make signoff`` and ``SIGNOFF_RECORD_TOP=--record``. All six
routed DEFs equal those of the project build byte for byte. 51 of 52 steps
passed, and the failure is ``top_1ghz_views`` (the view check above). The
slices gave SIGNOFF PASS, held to their records, and each top gave::

   SIGNOFF OPEN cordoba_mqa_eco2-base (not signed off): 27 passed; open: ir
   SIGNOFF OPEN cordoba_mqa_eco2-late (not signed off): 27 passed; open: ir
   SIGNOFF OPEN cordoba_mqa_1ghz_eco2 (not signed off): 27 passed; open: ir

The landing check on a clean clone of ``611d307`` with an empty home folder
passed 19 of 19 steps in about 32 minutes, beside the rebuild. No
``--release`` run was made.
