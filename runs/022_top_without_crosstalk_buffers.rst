022 Top without crosstalk buffering
===================================

The routed top of run 017 placed 32,068 cells in the base outline against
15,655 from synthesis. The largest share came from the repair after global
route, which counted 5,956 nets into or over the slices as needing sharper
edges and inserted 7,369 buffers in 6,806 nets. The layout tool's repair
buffers such nets against switching neighbours. No limit of the
specification asks for this, and sign-off does not time crosstalk. Slew,
capacitance and fanout are repaired to their limits by the same step apart
from this buffering.

Fix
---

The top's global-route stage now turns that buffering off (a hook of the
layout tool, named in ``tools/README.rst``). A trial on the base outline
placed 11 buffers at global route in place of 7,369, and sign-off's slack
and electrical groups passed on it (+110.4 ps setup, +11.8 ps hold).

Both outlines were then taken again from the clock tree to GDS and run
through the whole sign-off command. The late outline failed the electrical
group on one net::

   FAIL  electrical   11 of 13 items passed, 487 s
           fail slew/func/SS: 11 pins over; worst _17257_/A2 0.3899 ns (at most 0.32), _17255_/B 0.3898 ns (at most 0.32)

An ``INVx1`` on the ``scan_mode`` cone drove ten loads over 85 um (25 fF).
The flow's constraints hold ``scan_mode`` low, so the timer gives that cone
no slew, and only the crosstalk buffering had covered it. The pin still
switches whenever a tester sets it, and sign-off measures its slew in both
modes. ``flow/cordoba_mqa/static_test_nets.tcl`` now runs after global route.
It lifts the case analysis on ``scan_mode``, repairs slew and load once, and
sets the case analysis again. It sized or buffered one net in the late
outline and three in the base one. The late outline's slack and electrical
groups passed on the new layout, and both outlines were run through the
whole command again with ``--record``.

Results
-------

Sign-off figures come from the two whole runs of the final layouts, flat
figures from ``make flat-timing FLAT_MODES="func shift"``, and the counts
from the routed databases. Before is run 017.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Late, before
     - Late, after
   * - placed cells, slices and macros aside
     - 32,068
     - 24,628
     - 33,086
     - 24,892
   * - hold cells
     - 3,437
     - 3,358
     - 3,438
     - 3,450
   * - cell area (um2)
     - 5,136.9
     - 4,375.7
     - 5,250.2
     - 4,398.9
   * - signal wire length (um)
     - 531,317
     - 511,970
     - 531,500
     - 514,491
   * - power (mW)
     - 227.9
     - 226.9
     - 229.2
     - 228.2
   * - setup, top alone, slow (ps)
     - +115.1
     - +111.5
     - +98.6
     - +92.8
   * - hold, top alone (ps)
     - +12.6
     - +12.2
     - +11.0
     - +11.4
   * - flat setup, ``func``, slow (ps)
     - +70.2
     - +53.5
     - +61.2
     - +51.1
   * - flat hold, fast (ps)
     - +7.5
     - +9.5
     - +8.2
     - +8.2
   * - worst slew at the slow corner (ns, limit 0.32)
     - 
     - 0.291
     - 
     - 0.294

Both whole runs ended as in run 017::

   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ir item read 3.22% and 3.30% in the base outline and 3.51% and 3.50% in
the late one, as before. The top's own nodes drop at most 0.94% and 1.49%
(base) and 1.12% and 1.51% (late), and ``make ir-total`` gives 1.74% at
most. The own checks passed on the new layouts: the scan shift through all
20 chains of each top, the four-state reset simulation, the SLVT share (0%),
clock insertion, the late-change equivalence of both levels and the IR sum.

The worst flat setup path is now an egress output in both outlines
(``egress_data[55]`` in the base one and ``egress_data[1]`` in the late one),
and these paths carry hold cells for the outputs' hold budget. The worst
flat setup slack fell by 17 ps (base) and 10 ps (late) against run 017.

What was not run
----------------

The slices did not change and were not run again. Their own repair found
three such nets and keeps its default. Crosstalk itself is not analysed by
any check of the project or of sign-off, so the nets over the slices are
held only to the slew limit.
