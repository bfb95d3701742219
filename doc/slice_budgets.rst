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

Every data input has a minimum budget of 15 ps. The top launches each of
them from an SDFHx1 register in the band, whose clock to QN at the fast
corner is at least 33 ps (34.9 ps into 1.4 fF, less the 5% early derate),
and the wire to the slice pin adds a little more. The budget leaves 18 ps of
that for the top's tree, which may clock a launching register ahead of the
slice's mean register arrival. Before this budget the slice assumed 0 ps and
padded every input path with hold buffers that the top's own delay already
gave: the entry skid flops, clocked 20 to 40 ps after the mean behind their
clock gate, took about three buffers each.

Flat timing holds the top to the budget (``make flat-budgets``). In a
session of its own at each corner, it takes the mean clock arrival at each
slice copy's registers, midway between early and late as the budgets are
counted, and fails when any data input of a copy arrives less than 15 ps
after it. The outputs, ``scan_in``, ``scan_en`` and ``scan_mode`` keep a
minimum of 0. The chain inputs and ``scan_en`` come from the tester's pins
with no register of the top's before them, so in ``shift`` they take half of
the 10 ns period, as the chain outputs do. ``scan_mode`` is held by case
analysis in both modes, and ``scan_en`` in ``func``.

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
     - Minimum
     - Maximum, ``func``
     - Maximum, ``shift``
   * - ``rst_n``, ``entry_valid``, ``entry_data``, ``disp_credit``,
       ``overload_level``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``
     - in
     - 15
     - 550
     - 550
   * - ``notice_valid``, ``notice_data``, ``disp_valid``, ``disp_data``,
       ``cfg_rvalid``, ``cfg_rdata``, ``event_*``
     - out
     - 0
     - 550
     - 550
   * - ``entry_ready``
     - out
     - 0
     - 800
     - 800
   * - ``scan_in``
     - in
     - 0
     - 550
     - 5,000
   * - ``scan_out``
     - out
     - 0
     - 550
     - 5,000
   * - ``scan_en``
     - in
     - 0
     - held at 0
     - 5,000
   * - ``scan_mode``
     - in
     - 
     - held at 0
     - held at 1

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries
4 fF, as at the top's pins.

1 GHz grade
-----------

The grade of the base outline runs the core clock at 1,000 ps with the same
top pins, wires and registers, so the split is derived again for 965 ps
after the uncertainty. The outside share of every registered port falls to
500 ps: the top's register keeps its 135 ps and the buffered wire along the
band gets 365 ps. Inside the slice, 1,000 - 35 - 500 = 465 ps remain.

``entry_ready`` keeps the sum of the top's pin budget and the wire, 780 ps,
without the rounding, which leaves the slice 1,000 - 35 - 780 = 185 ps from
its clock to the pin. The minimum budget of 15 ps and the shift budgets stay
as in the released outlines.

.. list-table:: Slice port budgets of the 1 GHz grade (ps, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Direction
     - Minimum
     - Maximum, ``func``
     - Maximum, ``shift``
   * - data inputs as above
     - in
     - 15
     - 500
     - 500
   * - data outputs as above
     - out
     - 0
     - 500
     - 500
   * - ``entry_ready``
     - out
     - 0
     - 780
     - 780
   * - ``scan_in``
     - in
     - 0
     - 500
     - 5,000
   * - ``scan_out``
     - out
     - 0
     - 500
     - 5,000

The grade's constraint files are ``constraints/mqa_slice_1ghz.sdc``,
``mqa_slice_1ghz_shift.sdc`` and ``mqa_slice_1ghz_flow.sdc``.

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

Hold repair
-----------

The slice's hold paths fall into four classes, and each is treated at its
cause before any delay is added.

* Scan links. A chain that steps between flops behind different clock
  gates sees the skew between the gated branches. The chains are stitched
  gate group by gate group, as the top's are, so a chain crosses from one
  group to the next only once.
* Memory inputs. A memory takes 50 ps of hold at every corner, while the
  registers that write it are clocked with it. The tree hook hangs each
  memory's clock buffer one level up the register tree at a time, until
  the memory's inputs hold the repair margin, as long as their setup slack
  and the hold slack of the memory's read paths keep their margins. A
  level higher than needed hangs the memory on a net that clocks hundreds
  of registers, and their skew then cost more hold cells than the memory
  saved (1,214 against 833 in a trial).
* Port inputs. The minimum budget of 15 ps above takes the top's own delay
  into account. The entry skid flops, clocked 20 to 40 ps after the mean
  behind their clock gate, still need some delay.
* Register to register. What remains is skew between leaves.

Where delay is still needed, hold repair after the tree may use the HB
delay cells, which the platform otherwise bars. The repair after global
route has them barred again, since it also repairs setup.

Repair keeps 4 ps of hold in hand. In the top's flat timing of run 022, hold
at the slice's internal endpoints read at most 1.4 ps worse than in the
slice's own run (fast corner, 27,984 endpoints with less than 40 ps), and
the slice lost 2 ps from the repair at global route to sign-off (run 006).
The rest of the former 10 ps was given back.

.. list-table:: Hold cells of the routed slice, by what they feed
   :header-rows: 1

   * - Class
     - Run 016, base
     - Run 024, base
     - Run 016, late
     - Run 024, late
   * - scan links
     - 1,915
     - 74
     - 1,475
     - 80
   * - memory inputs
     - 224
     - 237
     - 264
     - 155
   * - port inputs
     - 521
     - 353
     - 538
     - 280
   * - port outputs
     - 0
     - 0
     - 0
     - 6
   * - register to register
     - 923
     - 169
     - 627
     - 200
   * - all, of which HB delay cells
     - 3,583, 0
     - 833, 466
     - 2,904, 0
     - 721, 392

``make slice-hold-classes`` gives these counts from the routed slice
(``scripts/hold_classes.tcl``). It follows each hold cell forward over
buffers and delay cells to the pins it feeds, and back to where its data
comes from.

Outline
-------

The slice holds four banks (5,618 um2) and four queue macros (1,124 um2).
With ``BUCKETS`` at 12, synthesis gives 19,575 cells, of which 6,051 are
registers. The placed slice has cells, taps and macros of 10,627 um2, and
the clock tree and hold repair add 164 um2. The outline is derived in
:doc:`plan` from the routed figure and the top's aspect ratio.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Die
     - 187.812 x 114.210 um (3,478 sites, 423 rows), 21,450 um2
     - 187.812 x 107.460 um (398 rows), 20,182 um2
   * - Core
     - 185.652 x 112.050 um (20,802 um2)
     - 185.652 x 105.300 um (19,549 um2)
   * - Utilization after placement
     - 51.1%
     - 54.4%
   * - Utilization, routed
     - 51.9%
     - 55.0%

The core is inset by 1.080 um on every side. The banks stand against the
north edge of the core, on the 2.16 um grid, and leave a strip of 27 um
(20.52 um in the late change) along the port edge for the entry, throttle
and dispatch logic. The late-change slice keeps the width, so that its pins
keep their places, and loses 25 rows.

Views for the top
-----------------

The top is placed on an abstract and three timing views of the routed slice,
one set for each outline (``build/flow_slice/views_base`` and
``build/flow_slice/views_late``). The abstract has the slice's pins on its
south edge on M5, its supply pins on M6, and every layer that the slice uses
blocked over the whole slice. The timing views are written from the layout
constraints without their ``set_driving_cell`` lines, because the model
would otherwise add the clock port's driver to every arc. Each corner is
written in a session of its own, since a session with several corners gives
the slow clock-to-output at every corner. The views of the routed slice
rest on its extracted wires and built clock tree. The landing checks write
them from the placed slice instead, with estimated wires and ideal clocks.

In the placed slice (slow corner, ideal clock) every path meets its budget.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base
     - Late change
   * - ``entry_ready``
     - 190
     - 194
   * - worst other output (``disp_data[28]``)
     - 293
     - 310
   * - worst input (``scan_en`` to a scan enable pin)
     - 214
     - 143
   * - worst path inside
     - 101
     - 89
   * - worst hold, before hold repair
     - 13
     - 10

These figures rest on the typical-only memory views and are estimates.
