Slice port budgets
==================

Every port of ``mqa_slice`` is registered inside the slice and again in the
top, so a path across the slice edge runs from a register on one side to a
register on the other. The two sides share one core cycle of 1,176 ps, and
the setup uncertainty of 35 ps is taken once, at the capturing register. Like
the top's pin budgets, the slice budgets count from the mean clock arrival at
the slice's registers.

Functional mode
---------------

The top's side of a slice path is a register in the band, a wire along the
band and the slice pin. The longest of these wires is about 200 um. It runs
from the east end of a west slice to the merger in the east column, or from
the west port registers to the west end of an east slice. The outside share is
set at 550 ps. Of this, the top's register needs about 135 ps at the slow
corner (95 ps clock to output and 40 ps setup for an SDFHx1, as read in the
placed slice), which leaves about 415 ps for the buffered wire. Inside the
slice, 1,176 - 35 - 550 = 591 ps remain for the input buffer, the wire and
the first register's setup, or for clock to output, the wire and the output
buffer.

``entry_ready`` is the exception. It drives the top's ``entry{k}_ready`` pin
with no register between, so its budget holds the top's pin budget of 530 ps
and the wire from the slice's west end to the west edge of the die. For the
east slices that wire is up to about 190 um, taken as 250 ps with its
buffers. The sum of 780 ps is rounded up to 800 ps, which leaves the slice
1,176 - 35 - 800 = 341 ps from its clock to the pin.

Every minimum delay is 0. Hold at a slice port is then checked against an
outside path that adds no delay, which is safe because every outside path
starts at a register whose clock to output is far above the hold uncertainty
of 8 ps.

Scan shift
----------

In shift mode the clock is 10 ns. The functional ports keep their functional
budgets, since the wires and registers outside are the same. The chain ports
run through the top between the tester pins and the slice, and no register
is assumed there, so ``scan_in`` and ``scan_out`` get half the shift period
(5,000 ps).

Budgets
-------

.. list-table:: Slice port budgets (ps, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Direction
     - ``func``
     - ``shift``
   * - ``rst_n``, ``entry_valid``, ``entry_data``, ``disp_credit``,
       ``overload_level``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``
     - in
     - 550
     - 550
   * - ``notice_valid``, ``notice_data``, ``disp_valid``, ``disp_data``,
       ``cfg_rvalid``, ``cfg_rdata``, ``event_*``
     - out
     - 550
     - 550
   * - ``entry_ready``
     - out
     - 800
     - 800
   * - ``scan_in``
     - in
     - 550
     - 5,000
   * - ``scan_out``
     - out
     - 550
     - 5,000
   * - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries
4 fF, as at the top's pins.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/mqa_slice.sdc``
     - sign-off in ``func``
   * - ``constraints/mqa_slice_shift.sdc``
     - sign-off in ``shift``
   * - ``constraints/mqa_slice_flow.sdc``
     - synthesis and layout

The layout file is the functional one with ``scan_en`` and ``scan_mode``
left free at 550 ps. You get one layout that meets both modes this way,
because repair then sees the shift paths for hold, and the ``scan_en`` tree
is built for the core clock.

In the placed slice (slow corner, ideal clock) ``entry_ready`` has 209 ps of
slack, the worst other output 269 ps and the worst input (``scan_en`` to a
scan enable pin) 159 ps. These figures rest on the typical-only memory views
and are estimates.
