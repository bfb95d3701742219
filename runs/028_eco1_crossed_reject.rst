028 Engineering change 1: the crossed-quote reject as an ECO
=============================================================

The crossed-quote reject is added to the three released builds (base and
late-change outline at 850 MHz, and the 1 GHz grade of the base outline) as
an ECO on their routed databases. ``rtl/`` and ``tb/`` stay as released. The
RTL change is ``eco/change1_rtl.patch`` and the bench change
``eco/change1_bench.patch``, which ``make eco1-sources`` applies to a copy in
``build/eco1/src``.

The start databases are the routed layouts of release 1.1 (run 027, commit
``54751b5``): ``base`` and ``late`` for the two outlines, and ``1ghz_eco``
for the grade, whose released layout is the one after its own post-route
ECO. The build of this run started from a copy of the clean-checkout build
of run 027.

The gate-level change and its bounds
------------------------------------

The RTL patch puts the compare in a module of its own,
``mqa_cross_check``, which takes the entry word and the window reject and
gives the inputs of the throttle's reject flop and of the new flop
``u_throttle.out_crossed``. Synthesized alone with the released cell rules
and a 300 ps bound (``eco/change1_cone.sdc``, ``make eco1-cone``), it has 98
cells, before any layout run: 38 inverters, 12 OR4 and OR5 gates of the
two quantity reductions, and 48 other gates of the compare and of the two
outputs with the window reject. With the scan flop and one AND gate in front of each
of ``u_notice.reject_data[0]`` and ``event_reject_throttle``, the change adds
101 cells. Synthesis of the whole patched slice (``make eco1-slice-synth``)
agrees: it keeps every released register, adds ``u_throttle.out_crossed``,
and has 19,635 cells against 19,575 (19,903 against 19,909 in the grade,
whose synthesis runs at 1.000 ns).

The nets that the change must route again follow from its connections: 112
entry bits that gain a cone input, 101 new nets, the window reject, which
moves from the reject flop to the cone, the two data nets that the AND gates
take over, the reject flop's gated clock and its scan enable, which gain the
new flop, and the reject flop's inverted output, whose scan input moves to
the new flop. That is 219 nets.

The bounds of the slice configurations are these counts with the room that
the later stages may take:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 119
     - 101 of the change, and up to three delay cells of the timing stage at
       each of the six endpoints that the change creates or moves (the two
       throttle flops, the two gated flops, and the two scan inputs)
   * - ``cells_removed``, ``cells_moved``
     - 0
     - no start cell is removed or moved; filler cells do not count
   * - ``cells_resized``
     - 40
     - sizing or threshold swaps on the worst path into each of the two
       throttle flops, about 20 cells each
   * - ``nets_rerouted``
     - 330
     - the 219 nets of the change and half as many again for neighbours that
       the detailed router moves

The bounds were written into the configurations after the first change run
on the base outline had printed its counts and one ``frozen`` check had been
run on it (6 cells resized, 243 nets with new wires). The derivation above
uses only the change's structure. At the top, whose netlist and layout the
change keeps as released, every bound is 0.

What the ECO did
----------------

``make slice-eco1`` runs two stages on each outline. The change stage
(``flow/eco1_change.tcl``) removes the filler cells, adds the cone, the flop
and the two gates, connects them by query, places each new cell at the
centre of the pins it connects to, legalizes the new cells alone with every
start cell locked, routes the changed nets incrementally, and fills the rows
again. The timing stage (``flow/eco.tcl``, unchanged from release 1.1) then
runs at the outline's period.

.. list-table::
   :header-rows: 1

   * - Change stage
     - Base
     - Late change
     - 1 GHz grade
   * - Cells added
     - 101
     - 101
     - 105, four of them slew buffers
   * - Start cells moved or removed
     - 0
     - 0
     - 0
   * - Nets routed again
     - 219, one clock net
     - 219, one clock net
     - 223, one clock net
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - New flop after the reject flop, before
     - ``u_throttle.out_data[4]``
     - ``u_throttle.out_data[4]``
     - ``u_throttle.g_session[7].limit_value[16]``

.. list-table:: Slow-corner setup on the extracted wires, as the timing stage reads it with the flow's constraints
   :header-rows: 1

   * - 
     - Base
     - Late change
     - 1 GHz grade
   * - After the change stage
     - -17.6 ps, one endpoint
     - -37.1 ps, one endpoint
     - -52.6 ps, one endpoint
   * - After the timing stage
     - +18.9 ps
     - +38.3 ps
     - +38.2 ps
   * - Threshold swaps
     - 7 (to LVT)
     - 7 (to LVT)
     - 19 (to SLVT)
   * - Hold cells, sizing
     - none
     - none
     - none

In each outline the one failing endpoint was the new flop: the window
compare's path now ends two gates later (the cone's inverter of the window
reject and its AND3), and those gates sit between the compare and the
cone's other cells. The timing stage swapped the cells of that path to a
lower threshold and needed no sizing, buffering or hold cell. Hold at both
corners did not move.

Failures on the way
-------------------

#. Two outlines started ``make slice-eco1`` at once, and both copied the
   sources into ``build/eco1/src`` at the same time (``cp: cannot create
   directory``). The copy is now built apart and synchronized by content.
#. In the grade the reject flop's output reaches its chain's next scan input
   through a pair of inverters that repair had put there, so the first
   search for the chain's next flop, over buffers only, found none. The
   search now goes breadth first over buffers and inverters.
#. The grade's first slice run failed ``electrical``: ``slew/func/SS: 3 pins
   over; worst eco1_cone099/D 0.3422 ns (at most 0.32)``. Many entry bits
   come from an ``INVxp33``, which drove a short net before the change. The
   change stage now times the slow corner on its extracted wires after the
   first route, and gives each entry bit whose slew comes within a tenth of
   the library's 320 ps a buffer beside its driver for the cone's pins: four
   bits in the grade, none in the 850 MHz outlines.
#. The top configurations first named the released top DEF as the
   ``[frozen]`` start. The check stopped with ``error run: frozen.start is
   the final layout itself``, since the changed build's top DEF is that very
   file. The start is now the released routed netlist, which holds ports,
   netlist, clock tree and logic, and ``make top-eco1`` compares the top's
   DEF and netlist with the released ones byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Late change
     - 1 GHz grade
   * - Slice setup and hold at sign-off, released
     - +114.6 and +10.6 ps
     - +92.2 and +5.1 ps
     - +54.8 and +8.5 ps
   * - Slice setup and hold at sign-off, changed
     - +48.3 and +10.7 ps
     - +58.5 and +4.3 ps
     - +54.8 and +8.5 ps
   * - Flat setup and hold, released
     - +86.3 and +9.5 ps
     - +87.2 and +13.3 ps
     - +36.8 and +8.8 ps
   * - Flat setup and hold, changed (``func`` and ``shift``)
     - +18.8 and +9.5 ps
     - +38.3 and +13.3 ps
     - +37.5 and +8.8 ps
   * - Flat budgets, ``func`` and ``shift`` at FF and SS
     - met
     - met
     - met
   * - Slice utilization (floorplan check)
     - 51.9%
     - 55.1%
     - 51.9%
   * - Slice power of the workload (TT), released and changed
     - 51.06 and 51.05 mW
     - 50.75 and 50.74 mW
     - 56.31 and 56.30 mW
   * - SLVT share, slice and top
     - 0% and 0%
     - 0% and 0%
     - 3.67% and 3.84%
   * - Chains 2, 6, 10 and 14
     - 1,514 flops, true
     - 1,514 flops, true
     - 1,514 flops, true

The base outline's flat setup is now set by the new flop's path in a slice
of the north row, whose launch clock arrives 50 ps after its capture clock
(``u_slice1/u_throttle.rollover`` to ``u_slice1/u_throttle.out_crossed``,
+18.8 ps). The slice alone reads the same path at +48.3 ps. It passes, but
with less margin than release 1.1 left there.

The slice LEF and the top LEF of each changed build equal the released ones.
The top's Liberty views agree with flat timing within 5.0 ps (base), 3.1 ps
(late) and 2.2 ps (grade).

Sign-off of the changed slices
------------------------------

The first whole run of each changed slice wrote its figures to
``runs/signoff.csv`` (``--record``) and gave SIGNOFF PASS, with 29 checks
passed, the bench on the patched sources included
(``signoff/reports/mqa_slice_eco1_base.txt``, ``mqa_slice_eco1_late.txt``
and ``mqa_slice_1ghz_eco1.txt``)::

    PASS  frozen       7 of 7 items passed, 160 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mqa_slice_eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The frozen figures against the change's bounds
   :header-rows: 1

   * - Figure
     - Bound
     - Base
     - Late change
     - 1 GHz grade
   * - ``cells_added``
     - 119
     - 101
     - 101
     - 105
   * - ``cells_removed``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 40
     - 6
     - 6
     - 16
   * - ``nets_rerouted``
     - 330
     - 243
     - 234
     - 231

The ``[frozen]`` items ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree`` passed at each outline, the last with the
new flop as its one allowed change. The resized cells are the threshold
swaps of the timing stage, less those of cells that the change added. The
picture below (``make eco1-image``, ``doc/images/slice_eco1_base.png``)
marks the 101 cells in the base outline's slice: the quantity reductions
and the compare sit beside the throttle's input register in the south-west
corner and along the channel at the first bank's west edge, and the new
flop and the two gates lie to the east, next to the reject flop.

.. image:: ../doc/images/slice_eco1_base.png
   :width: 600
   :alt: The changed base slice with the added cells marked in red

Released builds
---------------

The six released configurations were run again on the released layouts
(``make signoff-released``, on the build of run 027 copied into this one):
12 of 12 steps passed. Each slice gave SIGNOFF PASS and each top SIGNOFF
OPEN on the ir item alone, and the record check passed at every level (17
of 17 at each slice, 18 of 18 at each top). With version 1.6d of the
command, the ir item of the base top read 3.27% (VDD, at ``u_slice2``'s
node at x = 94.77 um) and 2.86% (VSS), as in every earlier run, so its
``tool:`` row stays.

The changed tops' first whole runs are in run 029: SIGNOFF OPEN on the ir
item alone, with setup and hold as released.
