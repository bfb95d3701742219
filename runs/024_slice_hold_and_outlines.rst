024 Slice hold at its causes, slices at 52%, both outlines rebuilt
==================================================================

The routed slice of run 016 carried 3,583 hold buffers, 14% of its placed
cells: 2,108 from the repair after the clock tree and 1,475 from the repair
after global route. None of them was a delay cell. Sorted by what each one
feeds (``make slice-hold-classes``), 1,915 sat on scan links, 224 on memory
inputs, 521 on paths from the slice's input ports and 923 between registers.
The base slice filled 50.5% of its core against the specification's 52%.

Causes and fixes
----------------

* Scan links. The slice stitched its chains by location alone, so a chain
  stepped between flops behind different clock gates and saw the skew
  between the gated branches. It now stitches gate group by gate group
  (``MQA_SCAN_ORDER = gate``), as the top has since run 010.
* Memory inputs. Each memory was clocked from the input of its nearest
  leaf, level with the registers that write it, so its 50 ps of hold came
  from data delay. The tree hook now moves each memory's clock buffer up
  the register tree one level at a time until the memory's inputs hold the
  repair margin, as long as their setup slack and the hold slack of the
  memory's read paths keep theirs. The hook prints each level it tried::

     cts: u_slot_store.g_bank\[1\].u_ram.u_macro level 0 from clknet_5_38__f_clk, input hold -10.8 ps, input setup 133.2 ps, read hold 222.6 ps
     cts: u_slot_store.g_bank\[1\].u_ram.u_macro level 1 from clknet_4_0_0_clk, input hold -2.1 ps, input setup 119.8 ps, read hold 214.9 ps
     cts: u_slot_store.g_bank\[1\].u_ram.u_macro level 2 from clknet_3_0__f_clk, input hold 10.4 ps, input setup 98.0 ps, read hold 203.8 ps

  The base slice's memories went one or two levels up, the late one's one.
  A trial that climbed until the inputs held 10 ps took them two or three
  levels up, onto nets that clock hundreds of registers, and ended with
  1,214 hold cells against 833, so the margin is the target. Where delay
  is still needed, hold repair after the tree may use the HB delay cells.
* Input ports. Every input had a minimum delay of 0 ps, while the top
  launches each of them from an SDFHx1 register. In the top's flat timing
  of run 022, the entry data of ``u_slice2`` reached the slice pin 25 ps
  after the slice's mean clock and then passed three hold buffers (46 ps)
  that the slice's own run had asked for. The data inputs now have a
  minimum budget of 15 ps, derived in the slice budget document, and
  ``make flat-budgets`` holds the top to it.
* Margin. Flat timing of run 022 read hold at the slices' internal
  endpoints at most 1.35 ps worse than the slice's own run (FF, 27,984
  endpoints under 40 ps), and run 006 lost 2 ps from the repair at global
  route to sign-off. Repair now keeps 4 ps in place of 10.

All four changes went into one trial on the old outline, which placed 217
hold cells at the tree and 895 in all by global route. The routed slice's
cells, taps and macros came to 10,821 um2. At 52% that needs a core of
about 20,810 um2, and with the top at 1.5:1 and its channel, column and band
kept, the slice is 187.812 x 114.21 um (derived in the plan's floorplan
section). The late-change slice keeps the width and is 107.46 um high, and
the late band gives up 14 rows, so that the late die stays 94% of the base
height with the west and east pins on the same coordinates.

The floorplan check now holds the base slice to 51.8 to 52.2%, the late one
to at most 56%, the base top to 1.5:1 and the late top to 94% of the base
height.

Results, slices
---------------

Sign-off figures are from the whole runs with ``--record`` at commit
``1683e02`` (both SIGNOFF PASS, excerpts in ``signoff/reports/``). Before is
run 016. Hold cells are counted on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Late, before
     - Late, after
   * - die (um)
     - 191.7 x 116.91
     - 187.812 x 114.21
     - 191.7 x 108.27
     - 187.812 x 107.46
   * - die area (um2), goal at most 21,850
     - 22,412
     - 21,450
     - 20,755
     - 20,182
   * - utilization
     - 50.5%
     - 51.9%
     - 54.6%
     - 55.0%
   * - placed cells
     - 25,820
     - 23,234
     - 25,279
     - 23,001
   * - cell area (um2)
     - 4,117.7
     - 3,926.8
     - 4,118.1
     - 3,896.5
   * - hold cells: scan links, memory inputs, input ports, output ports, register to register
     - 1,915, 224, 521, 0, 923
     - 74, 237, 353, 0, 169
     - 1,475, 264, 538, 0, 627
     - 80, 155, 280, 6, 200
   * - hold cells in all, of which HB delay cells
     - 3,583, 0
     - 833, 466
     - 2,904, 0
     - 721, 392
   * - setup, ``func`` SS (ps)
     - +85.8
     - +114.6
     - +96.3
     - +92.2
   * - hold, ``func`` and ``shift``, SS (ps)
     - not recorded
     - +25.5
     - not recorded
     - +23.2
   * - hold, ``func`` and ``shift``, FF (ps)
     - +8.9
     - +10.6
     - +7.6
     - +5.1
   * - power (mW)
     - 50.9
     - 51.1
     - 51.2
     - 50.8
   * - clock skew (ps)
     - 33.4
     - 26.5
     -
     - 27.0

Hold in ``shift`` equals ``func`` at each corner, since the binding paths
are the same.

Results, top
------------

Each top was placed, routed and signed off around the new slice views, with
no change to its own flow. Sign-off figures are from the whole runs with
``--record`` at commit ``1683e02`` (both SIGNOFF OPEN on the ir item alone);
flat figures from ``make flat-timing FLAT_MODES="func shift"``, the budget
figures from ``make flat-budgets``, the IR sum from ``make ir-total``. Before
is run 022.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Late, before
     - Late, after
   * - die (um)
     - 440 x 293.5
     - 432.224 x 288.1
     - 440 x 275.89
     - 432.224 x 270.82
   * - die area (um2), goal at most 126,750
     - 129,140
     - 124,524
     - 121,392
     - 117,055
   * - placed cells, slices and macros aside
     - 24,628
     - 24,084
     - 24,892
     - 25,312
   * - hold cells
     - 3,358
     - 3,201
     - 3,450
     - 3,173
   * - setup, SS (ps)
     - +111.5
     - +101.4
     - +92.8
     - +119.5
   * - hold, FF (ps)
     - +12.2
     - +11.6
     - +11.4
     - +14.3
   * - flat setup / hold, ``func`` and ``shift`` (ps)
     - +53.5 / +9.5
     - +86.3 / +9.5
     - +51.1 / +8.2
     - +87.2 / +13.3
   * - flat hold at SS and FF, ``clk`` paths (ps)
     -
     - +33.8 and +10.8
     -
     - +40.1 and +13.3
   * - least slice input after its mean clock, FF / SS (ps, at least 15)
     -
     - +27.8 / +63.0
     -
     - +19.6 / +54.3
   * - power (mW)
     - 226.9
     - 227.6
     - 228.2
     - 226.3
   * - clock skew and latency, SS (ps)
     - 64.0, 401
     - 38.4, 399
     -
     - 38.8, 381
   * - ir item at a slice's node, VDD / VSS
     - 3.22% / 3.30%
     - 3.27% / 2.86%
     - 3.51% / 3.50%
     - 3.92% / 3.00%
   * - ``make ir-total``, VDD / VSS
     - 1.17% / 1.73%
     - 1.50% / 1.51%
     - 1.35% / 1.74%
     - 1.73% / 1.55%

The worst flat hold in both modes is the top's own AHB input
(``ahb_hwdata[1]`` to ``u_ahb.request_wdata[1]``, +9.45 ps in the base
outline). The worst flat setup path is still an egress output (``egress_data[25]``,
+86.3 ps against +53.5 ps in run 022); the cause of the gain was not traced.
The own checks (scan shift through all 20 chains, the four-state reset
simulation, the SLVT share, clock insertion), the late-change equivalence,
the floorplan checks of both levels and outlines, the views' checks, the
top's Liberty against flat timing (largest difference +4.97 ps) and the pin
rule of both outlines all passed. The ir item reads the slice's node as
before (``signoff/pending``).

Not checked
-----------

Crosstalk is analysed by no check. The trial's hold-cell counts are from
the flow's databases, not from sign-off.
