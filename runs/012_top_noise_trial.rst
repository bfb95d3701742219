012 Trial: the router's noise buffering at the top
==================================================

After the tree, the top carries 33,725 placed cells, of which 7,424
are buffers that the repair at global route put on nets into or over the
slices. Its log gives the reason for nearly all of them::

   [INFO RSZ-9914] 878 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0037] Found 901 long wires.
   [INFO RSZ-9972] Found 5977 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 7424 buffers in 6865 nets.

These are cures against crosstalk from neighbouring wires. No check of the
sign-off command and no limit of the specification measures crosstalk. A
scratch build of the base top, from the same placement and tree, turned the
cures off before global route and was otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the cures (run 010)
     - Without
   * - buffers from the repair at global route
     - 7,424
     - 10
   * - hold buffers
     - 5,046
     - 5,246
   * - placed cells, slices and macros aside
     - 33,725
     - 26,513
   * - setup, top alone, final report (ps)
     - +107.7
     - +84.1
   * - flat setup and hold, ``func`` (ps)
     - +70.2, +9.5
     - +65.9, +9.5
   * - router violations
     - 0
     - 0
   * - sign-off ``electrical``
     - pass
     - fail, 11 pins over the slew limit (0.3485 ns against 0.32)

Without the cures, 11 pins on long nets end over the slew limit after
detailed routing, which a slew margin in the repair would mend with some
hundred buffers. The cures were kept. They cost no timing or routing
trouble here, and with no crosstalk analysis in the flow, the long nets over
the slices would be left unguarded. The trial's setting is not in the
repository.
