017 Top hold repair with delay cells
====================================

The routed top of run 011 padded hold with 5,046 buffers in the base outline
and 5,489 in the late one, all of them ``BUFx2`` and ``BUFx4``. Of the base
outline's, 3,384 sat on the entry inputs on their way to the west port
registers (record 010). Each of those inputs needs about 50 ps of hold delay
at the fast corner, and a ``BUFx2`` gives 16 ps there, so hold repair strung
four or five buffers on each bit.

Cause
-----

The platform bars every cell with ``xp`` in its name, and that bar also
takes the HB delay cells away from hold repair. At the fast corner, with
15 fF of input slew and 1.5 fF of load, the candidates read:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Delay (ps)
     - Area (um2)
   * - ``BUFx2``
     - 15.8
     - 0.0729
   * - ``BUFx4``
     - 19.8
     - 0.1021
   * - ``HB1xp67``
     - 19.4
     - 0.0583
   * - ``HB3xp67``
     - 35.2
     - 0.0875
   * - ``HB4xp67``
     - 43.9
     - 0.1021

Trials
------

A scratch build of the base top took the placement of run 011 and freed the
HB cells in the flow's list of barred cells for the tree and global-route
stages. It routed with 31,741 cells (33,725 before) and 3,205 hold cells, and
sign-off's slack, electrical and clocks groups passed on it (setup +112.8 ps,
hold +13.0 ps). But with the bar lifted everywhere, repair also used
``HB1xp67`` as the smallest buffer: about 2,300 port buffers, rebuffers and
slew buffers of the base top became delay cells. That was not kept.

Fix
---

``flow/cordoba_mqa/cts_repair.tcl`` now repairs setup after the tree first,
then lifts the bar from the HB cells for its hold repair alone and sets it
again. The repair at global route keeps the platform's bar. Both outlines of
the top were taken again from synthesis's netlist to GDS on the slices of
run 011, and the whole sign-off command ran on each at ``-j 7`` with
``--record``, side by side.

Results
-------

Sign-off figures come from the two whole runs, flat figures from
``make flat-timing FLAT_MODES="func shift"`` on the routed netlists, and the
counts from the routed databases. Before is the layout of run 011.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Late, before
     - Late, after
   * - hold cells
     - 5,046
     - 3,437
     - 5,489
     - 3,438
   * - of which HB delay cells
     - 0
     - 1,512
     - 0
     - 1,403
   * - placed cells, slices and macros aside
     - 33,725
     - 32,068
     - 35,159
     - 33,086
   * - cell area (um2)
     - 5,277.6
     - 5,136.9
     - 5,389.5
     - 5,250.2
   * - signal wire length (um)
     - 539,137
     - 531,317
     - 536,828
     - 531,500
   * - power (mW)
     - 228.5
     - 227.9
     - 229.9
     - 229.2
   * - setup, top alone, slow (ps)
     - +115.1
     - +115.1
     - +86.0
     - +98.6
   * - hold, top alone (ps)
     - +11.2
     - +12.6
     - +11.5
     - +11.0
   * - flat setup, ``func``, slow (ps)
     - +70.2
     - +70.2
     - +45.2
     - +61.2
   * - flat hold, fast (ps)
     - +9.5
     - +7.5
     - +8.2
     - +8.2

In the base outline the hold repair after the tree added 1,541 cells, and
the setup repair before it 92 more; the repair at global route added 1,804
buffers. Both whole runs ended as before::

   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because both runs wrote their figures to
``runs/signoff.csv``. The bench, coverage (100% of lines and branches) and
mutants (29 of 30 and 20 of 20) gave the figures of run 016. The ir item
read 3.22% and 3.30% in the base outline and 3.51% and 3.50% in the late
one, as before. The own checks all passed on the new layouts: the scan
shift through all 20 chains of each top, the four-state reset simulation,
the SLVT share (0%), clock insertion, the late-change equivalence of both
levels, and the IR sum (1.75% and 1.77% on VSS at most).

The base outline's worst flat setup path still lies inside a slice
(+70.2 ps). The late outline's is now an egress output (``egress_data[7]``,
+61.2 ps). The flat hold of the base outline fell by 2 ps to +7.5 ps, at the
hold check of ``scan_in[16]`` on the first flop of its chain.

What was not run
----------------

The slices did not change and were not run again. The HB cells have only
the platform's own views, like every other cell.
