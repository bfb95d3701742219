026 The 1 GHz grade of the base outline
=======================================

The grade runs the core clock at 1.000 ns in the base outline, as a drop-in
for the same chip floorplan: same die, pins, layers, macros, reserved M7
groups and supply points, the same RTL (frozen at ``6b3ccbf``) and the same
testbench. The port budgets of the top stay as the specification gives them
in picoseconds, so the whole 176 ps of the shorter cycle comes out of the
block's own logic and wires.

Where the grade failed
----------------------

The released base layouts of run 024 were rebuilt from commit ``ab852a8``
(their routed DEF files equal those of run 024 byte for byte) and timed
unchanged at 1.000 ns with the grade's constraints by ``make grade-paths``:
setup at SS with 5% OCV, hold at FF, the slice alone, the top alone on the
slice's views, and both flat. The slice missed by 67.4 ps (144 endpoints),
the top by 97.1 ps (237) and flat timing by 101.0 ps (815). Hold passed at
FF (+10.8, +8.9 and +8.9 ps).

The table below is written by ``make grade-paths`` (``scripts/grade_path_groups.tcl``).
Each row is the worst path from one start group to one end group, with the
number of cells on its data path, the share of its delay spent in wires,
the capture clock's arrival minus the launch clock's, and a cause set by
rules in the script (an adder or carry chain, a chain of repeaters, a port
budget, a late launch clock). Groups with every endpoint above 100 ps are
left out. Wire share counts net delay only, so a long wire shows as a chain
of repeaters instead.

.. include:: 026_paths_released.rst

Nearly every failing group launches from registers that take the clock 50
to 90 ps after the capturing ones, because they sit behind a clock gate's
own small tree. That is the skew the released layouts were balanced with,
and it is not a cause to fix at the grade: each group's own cause is in its
row. The two one-cycle loops of the specification cannot be pipelined. The
session window charge and compare missed by 42.4 ps at ``total_after_drop``,
17 full adders deep; the pending-bit set and clear had 140.6 ps to spare.

Closure by cause
----------------

Synthesis at the grade's period
   The worst slice paths were ripple chains of full adders that synthesis
   had chosen at 1.176 ns (16 adder cells from ``next_drop`` to
   ``total_after_drop``, 16 in the queue heads' stale-age compare), and the
   top's worst were 32- and 64-bit counters and the replay window compare.
   Both levels are synthesized again at 1.000 ns with the SLVT cells
   allowed (``mqa_slice_1ghz_flow.sdc``, ``cordoba_mqa_1ghz_flow.sdc``). The
   synthesized slice has 83 full and half adder cells against 145, the
   window loop's path has none, and the loop now has 102.0 ps to spare. The
   slice's port budgets are derived again for the shorter cycle in the slice
   budget document (500 ps of every registered port to the top, 780 ps at
   ``entry_ready``).

Cell flavours
   SLVT cells are allowed at both levels for the critical cones and held
   to the specification's 32% by the own SLVT check. Synthesis and repair
   used them sparingly: 845 of 23,414 cells in the slice (3.61%) and 846 of
   22,039 in the top (3.84%). A trial with LVT flops in place of RVT ones
   in the slice gained nothing at global route (+34.5 against +35.4 ps) and
   cost 776 more hold cells, so the flops stay RVT.

The top's hold cells
   ``make top-hold-classes`` sorts a top's hold cells by what they feed.
   The released base top held 3,201, and the grade's first layout 3,565:

   .. list-table::
      :header-rows: 1

      * - Class
        - Released base (run 024)
        - Grade, first layout
        - Grade, final
      * - from an input port (entry data into the west port registers)
        - 2,190
        - 1,980
        - 1,110
      * - from a slice output (notices, dispatch words, read data)
        - 472
        - 1,042
        - 103
      * - into a ring memory (the egress word)
        - 493
        - 458
        - 13
      * - scan links, register to register, output ports
        - 46
        - 85
        - 19
      * - all
        - 3,201
        - 3,565
        - 1,245

   The repair after global route caused most of them. In the grade's first
   layout it met 330 endpoints with 22.6 ps of negative hold slack in all
   (worst -5.0 ps) and inserted 2,353 cells, 1,266 of them after every
   endpoint had met its margin. The grade's top now repairs slew, load and
   setup there by its own hook (``grt_setup_repair.tcl``) and leaves hold to
   the repair after the tree and to the post-route ECO, which times the
   extracted wires and gives a delay cell to each endpoint that still misses.

   The ring macros took their clock from a buffer level with the egress
   registers that write them, so their 50 ps of hold came from delay cells.
   Where the egress word fans out to the ring and to ``egress_data``, those
   cells sat on the output path too: in a trial without the climb below,
   flat timing's worst egress path carried three of them (113 ps) and met
   by only 7.8 ps. The grade's tree hook now moves each ring's clock buffer
   up the register tree, as the slice does for its memories, until the
   ring's inputs hold the margin. Ring 1 went two levels up and ring 0
   three::

      cts: u_replay.g_ring\[0\].u_ring.u_macro level 0 from clknet_10_4__f_clk, input hold -15.6 ps, input setup 184.5 ps, read hold 207.6 ps
      cts: u_replay.g_ring\[0\].u_ring.u_macro level 3 from clknet_7_6_0_clk, input hold 24.0 ps, input setup 150.5 ps, read hold 156.6 ps

   The input-port class is set by the port budgets. An entry input may
   change 0 ps after the mean clock arrival, while the west port registers
   sit behind the entry clock gate's tree and take the clock about 50 ps
   after the mean at FF. Their data paths keep 88 ps of setup slack with the
   delay cells in, so these cells cost the grade nothing. A trial that moved
   the entry gates up the tree (one to four levels) cut the class to 785
   but raised the slice-output class to 553 and failed flat timing (setup
   -3.0 ps, hold -10.4 ps), so it was dropped.

Post-route ECO
   ``make slice-eco`` and ``make top-eco`` run ``flow/eco.tcl`` on the
   routed database: SLVT swaps on the paths under the setup margin, sizing,
   a delay cell in front of each endpoint short of hold, repair of what is
   left, incremental routing of the touched nets and a report of what
   changed. Paths from the top's input ports keep 20 ps of hold, because
   flat timing reads them about 10 ps worse than the top alone. On the
   grade's slice the ECO found nothing under its margins and changed
   nothing. On the grade's top it gave 89 endpoints a delay cell each and
   routed 175 nets again, without a router violation (report below). In a
   trial that used the router's hold repair for the two endpoints that
   missed, that repair inserted 1,311 cells, so the ECO now repairs only
   what its delay cells leave.

Floorplan and placement
   No group that failed at 1.000 ns was long in wire after synthesis: the
   egress output group's path is three cells from the register to the pin
   and its slack is set by the late launch clock and the output budget,
   and the slice's bank-buffer to dispatcher path (a chain of repeaters at
   the release) has more than 100 ps to spare after synthesis. The die,
   pins, macros and slice placement stay as released.

   The egress outputs read worse in flat timing than at the top alone (by
   33 ps at ``egress_data[25]`` in run 024, and by 38 ps in the grade). The
   path reports show why. The output budget counts from the register nearest
   the mean clock arrival. At the top alone that mean is over the top's own
   registers; flat, it is over every register, and the slices' 24,000
   registers take the clock earlier than the top's, so the reference moves to
   a slice register (``u_slice2/u_dispatcher.g_age[0].age_limit[6]`` at
   362.8 ps at SS in the grade) and the required time moves with it. The
   egress registers launch late besides: they sit behind ``u_egress``'s clock
   gate, which hangs at a leaf and drives two more buffer levels, so their
   clock arrives at 447 ps. Neither is a wire: the path from the register to
   the pin is three cells and 220 ps.

Useful skew
   None is set on purpose beyond the rings' climb above, which clocks the
   rings two and three buffer levels ahead of their leaf.

RTL
   Unchanged. Every group closes by the means above.

Three attempts were made at the top, each judged after routing and the ECO
with flat timing of the whole:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Hold cells at the top
     - Flat setup (ps)
     - Flat hold (ps)
   * - 1
     - synthesis at 1.000 ns with SLVT, the released flow
     - 3,565
     - +39.9
     - +2.3
   * - 2
     - no repair after global route, hold in the ECO only
     - 1,240
     - +4.6
     - -0.5
   * - 2b
     - setup repair after global route by the hook, ECO hold margin 20 ps
     - 1,864
     - +7.8
     - +8.8
   * - 3
     - rings climb the tree, paths from ports keep 20 ps in the ECO
     - 1,245
     - +36.8
     - +8.8
   * - 4, dropped
     - entry gates climb the tree as well
     - 1,388
     - -3.0
     - -10.4

Attempt 3 is the grade.

Results
-------

The grade's layouts were built from the commits of this run and signed off
whole with ``--record`` (``signoff/reports/mqa_slice_1ghz.txt`` and
``cordoba_mqa_1ghz.txt``)::

   SIGNOFF PASS mqa_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 963 s
           fail drop/VDD: 3.612 % (at most 2), 25.3 mV at u_slice2 (94.77, 58.326)
           fail drop/VSS: 3.1539 % (at most 2), 22.1 mV at u_slice1 (293.49, 229.38)
   SIGNOFF FAIL cordoba_mqa_1ghz (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's ir item fails in the same way as in the released outlines, at the
single node where the command feeds a slice's whole current. It was added to
``signoff/pending`` as a ``tool:`` row after this run, and ``make ir-total``
stands in (1.54% VDD, 1.61% VSS). Every other check of both levels passed.

Before is the released base layout timed at 1.000 ns (first section),
after is the grade, both by ``make grade-paths``, except the sign-off rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice, worst setup (own timing, SS)
     - -67.4 ps, 144 endpoints failing
     - +38.0 ps
   * - top alone, worst setup
     - -97.1 ps, 237 failing
     - +73.8 ps
   * - flat, worst setup
     - -101.0 ps, 815 failing
     - +35.7 ps (``make flat-timing``: +36.8 ps)
   * - hold at FF, slice, top and flat
     - +10.8, +8.9 and +8.9 ps
     - +8.8, +10.4 and +8.8 ps
   * - session window charge and compare
     - -42.4 ps, 16 adder cells
     - +102.0 ps, none
   * - pending bit set and clear
     - +140.6 ps
     - +122.4 ps
   * - ``u_egress`` to ``egress_data`` (flat)
     - -101.0 ps
     - +35.7 ps
   * - ``u_replay`` to ``u_replay``, ``u_registers`` to ``u_registers``, ``u_merger`` to ``u_merger``
     - -78.9, -74.9 and -40.0 ps
     - over +94 ps
   * - ``g_class[*].u_queue`` to ``u_dispatcher``
     - -20.0 ps, 16 adder cells
     - +47.5 ps, 11
   * - sign-off setup and hold, slice
     - +114.6 and +10.6 ps at 1.176 ns
     - +54.8 and +8.5 ps at 1.000 ns
   * - sign-off setup and hold, top
     - +101.4 and +11.6 ps at 1.176 ns
     - +87.8 and +5.1 ps at 1.000 ns
   * - hold cells, slice and top
     - 833 and 3,201
     - 621 and 1,245
   * - SLVT share, slice and top
     - 0% and 0%
     - 3.61% and 3.84%
   * - slice utilization (routed)
     - 51.9%
     - 51.8%
   * - power of the workload (TT), slice and top
     - 51.1 and 227.6 mW at 850 MHz
     - 56.3 and 250.1 mW at 1 GHz
   * - leakage (TT), slice and top
     - 1.038 and 0.264 mW
     - 1.048 and 0.274 mW

The grade's own worst groups:

.. include:: 026_paths_grade.rst

Flat timing of the grade (``make flat-timing FLAT_MODES="func shift"``) met
setup by 36.8 ps and hold by 8.8 ps in ``func``, and hold by 8.8 ps in
``shift``. ``make flat-budgets`` met the slices' 15 ps input minimum at FF
and SS in both modes. The own checks on the grade's layouts passed: scan
shift through all 20 chains (the same lengths as the base outline), the
four-state reset, the SLVT share (3.61% and 3.84%) and the clock check,
and the grade's abstract has every pin of the base outline in place. The
top's Liberty views were within 1.62 ps of flat timing at FF.

Power
   The slice's workload power rises from 51.06 to 56.31 mW, of which the
   memories' share (power.macro_mw and their own models) is 46.55 and
   51.40 mW. Leakage moves from 1.038 to 1.048 mW, so the 845 SLVT cells add
   about 0.01 mW at TT. The top's own power rises from 227.6 to 250.1 mW
   (the ring macros 221.1 and 242.9 mW of it), and its leakage from 0.264
   to 0.274 mW with 846 SLVT cells. The 850 MHz figures are those of the
   released base outline, whose whole runs were repeated in run 027.

ECO report of the grade's top::

   Timing on extracted wires (ps)      before      after
     slow setup worst slack               65.1       65.1
     fast hold  worst slack               -4.3       10.4
     fast hold  failing endpoints            2          0
   SLVT cells          846 before, 846 after, share 3.84% (cap 30.0%)
   Hold cells inserted 89
     HB1xp67_ASAP7_75t_R          89
   Nets routed again   175, 0 of them clock nets
   Router violations   0

Not checked
   The rows of the path-group tables above 100 ps of slack are left out by
   design. Shift mode and hold at SS were not put into those tables. The
   released base layouts were timed at 1.000 ns without a sign-off run. The
   late-change outline was not built at 1 GHz.
