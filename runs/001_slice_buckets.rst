001 Slice synthesis and the choice of BUCKETS
=============================================

The slice was synthesized at the slow corner with every register kept, first
with the planned ``BUCKETS`` = 8 and then with 10 and 12. The 10 and 12 runs
used a copy of the slice RTL in which only the default of ``BUCKETS`` was
changed, through the same synthesis target. The plan asked for the value in
the accepted range of 4 to 12 whose slice comes nearest to 21,000 cells.

.. list-table::
   :header-rows: 1

   * - ``BUCKETS``
     - Cells
     - Registers
     - Cell area (um²)
     - Setup at 1,176 ps
   * - 8
     - 18,884
     - 5,535
     - 9,538
     - met by 2 ps, estimated
   * - 10
     - 19,395
     - 5,793
     - 9,634
     - met by 3 ps, estimated
   * - 12
     - 19,789
     - 6,051
     - 9,730
     - met by 2 ps, estimated

The placement of each netlist confirms its size, for example at 8 and at 12::

   number instances in verilog is 18884
   number instances in verilog is 19789

Cause and decision
------------------

A bucket costs about 225 cells and 129 registers, against the 270 cells
estimated in the plan. Even 12, the end of the range, leaves the slice 6%
short of 21,000 cells, so ``BUCKETS`` was set to 12 (commit 15a98b4) and the
planned slice size was corrected to about 19,800 cells. No logic was added to
make up the difference.

At every value the latest path runs from the throttle's stage register
(``u_throttle.out_data``) to the enable of a class queue's clock gate. The
setup figures above are the synthesis estimate of the layout, with the wires,
the clock tree and the port buffers estimated. The netlist's own timing
report, taken before the layout buffers its high-fanout nets, shows
-365.5 ps at 12 on a path through a net of 145 loads. That figure was not
used, because the layout buffers such nets, and the placed slice met timing
(runs 002 and 003).

Not checked
-----------

No simulation of the netlists was part of these runs. Equivalence with the RTL
was proved only after placement, in runs 002 and 003. The memory views are
typical only, so the timing figures are estimates.

The runs used the slice RTL of commit 9bb9ab3 (the copies at 10 and 12
differ from it in the default of ``BUCKETS`` alone) and the synthesis script
of commit 29a529e, which was committed a few minutes after them. You can
repeat a run with ``make -f tools/slice.mk slice-synth`` from the project's
root.
