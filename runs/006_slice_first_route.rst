006 First routed slice and its first sign-off run
==================================================

The slice was taken from placement through the clock tree, global and
detailed routing, filler cells and GDS in both outlines, with the project's
own clock-tree hooks. Both layouts then went through whole sign-off runs,
the late one from a copy of the configuration. The netlist is the one synthesized after the configuration block began
to hold its address and data between requests (19,583 cells, 6,051
registers).

Cause and fix
-------------

The trial tree of run 003 read the constraints of the placed slice, in
which every port delay counts from the ideal clock. After the tree the
registers were clocked 262 to 288 ps later, so each input with its minimum
delay of 0 ps missed hold by about that much, and ``entry_ready`` was
charged the whole latency::

   [INFO RSZ-0046] Found 6136 endpoints with hold violations.
        0 | ... | -275.841 | -405209.698 | u_entry.g_skid\[0\].word\[157\]$_DFF_P_/D

Timing repair now waits for the hook ``flow/mqa_slice/cts_repair.tcl``
(``SKIP_CTS_REPAIR_TIMING = 1``). The hook marks the tree as built and
reads the flow constraints again, so that the port budgets count from the
mean clock arrival at the registers (a ``-reference_pin`` in
``4_cts.sdc``), and only then repairs setup and hold.

The memory clock pins are taken off the clock net before the tree is built
(``cts_prepare.tcl``) and put back after it. They were first hung on the
nearest leaf. Three banks then sat on one leaf with 40 to 56 um of wire, its
registers were clocked up to 90 ps late, the queue inputs missed hold by
131 ps and repair stopped again at its buffer limit (5,360). Each memory
now gets a ``BUFx12f`` of its own at its clock pin, fed from the input of
the nearest ungated leaf, and arrives with the registers that write it.
What is left at the memories is their own 50 ps hold time.

The tree is built with a ``BUFx16f`` root and ``BUFx12f`` buffers, a skew
bound of 30 ps, clock wires priced as M5 and routed on M4 to M6. Repair
keeps 20 ps of setup and 10 ps of hold in hand, the second for the few ps
that flat timing at the top reads worse.

The first detailed route left one M4 spacing marker and 438 uncounted ones
where the two bank pairs stood 0.02 um apart, between the M4 supply pins of
one bank and the obstruction of the next. The pairs now stand 2.16 um
apart (``macros.tcl``), and the route is clean.

The hold paths left after the tree are of three kinds, all real: memory
inputs, the 320 entry skid flops that take the port pins with a minimum
input delay of 0 ps while their clock is 20 to 40 ps after the mean, and
scan links between neighbouring flops. The worst before repair::

   u_entry.g_skid\[0\].word\[153\]$_DFF_P_/D   -35.637   (after the tree)
   u_slot_store.g_bank\[1\].u_buffer.select_ram$_SDFF_PP0_/SI   -11.028   (at global route)

Results
-------

Figures from the flow are at the corner that binds and rest on its
estimates or its one extracted SPEF. Sign-off figures are from a fresh
extraction, each corner alone. The memory views are typical only, so every
timing figure is an estimate.

.. list-table:: Base outline, 191.7 x 116.91 um
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Utilization
     - Other
   * - placement, ideal clocks
     - +104.1
     - +10.3
     -
     - 49%
     -
   * - clock tree and repair
     - +62.4
     - +9.8
     - 2,108
     - 49%
     - latency 219.0 to 247.9 ps, skew 28.9 ps
   * - global route and repair
     - +51.8
     - +10.9
     - 1,475
     - 51%
     - no edge short of tracks
   * - detailed route and fill
     - +70.2
     - +9.6
     -
     - 51%
     - 0 router violations
   * - sign-off, ``func``
     - +85.8 slow, +245.4 typical, +273.6 fast
     - +33.9 slow, +20.1 typical, +8.9 fast
     -
     - 50.5%
     - DRC 0, LVS pass

Global routing ended with no gcell edge short of tracks. Fourteen edges
still exceed the capacity that the router keeps after its adjustment, each
by one track, and detailed routing closed them. In ``shift`` the setup slack
is 4.75 ns and hold equals ``func``.

The flow's report of the tree stage (``4_cts_final.rpt``) is written before
the hook runs, so it still shows the slack against the ideal-clock budgets
(-251 ps). The last lines of the tree stage's log give the figures above.

The project's clock check (``tools/checks.mk check-clock`` on
``6_final.odb`` and ``6_final.spef``) measured at the flops::

   clock clk slow: 6059 flops, late insertion min 217.1 max 254.5 mean 240.4 ps, spread 37.4 ps
   clock clk fast: 6059 flops, late insertion min 121.0 max 150.9 mean 138.4 ps, spread 29.9 ps

Sign-off read a mean latency of 218 ps at the slow corner and 127 ps at the
fast one, a skew of 33.4 ps, a clock slew of 33.2 ps and a port skew of
19.4 ps. The flow's own drop estimate was 0.32%.

.. list-table:: Late-change outline, 191.7 x 108.27 um
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Utilization
   * - placement, ideal clocks
     - +102.6
     - +11.4
     -
     - 53%
   * - clock tree and repair
     - +34.6
     - +10.0
     - 1,846
     - 53%
   * - global route and repair
     - +54.8
     - +11.1
     - 1,058
     - 55%
   * - detailed route and fill
     - +79.6
     - +7.4
     -
     - 55%

The late tree has 241.6 to 261.3 ps of latency and 19.8 ps of skew, and
routing left no violation. The clock check read a spread of 36.0 ps slow and
29.4 ps fast. A whole sign-off run of the late layout, from a copy of the
slice configuration with the late files, gave the same verdict as the base:
26 groups passed, and ``mutants`` and ``record`` failed. It read a setup slack of +96.3 ps (slow), a hold slack of +7.6 ps
(fast), a utilization of 54.6%, 51.2 mW and a drop of 0.23%.

.. list-table:: Before and after
   :header-rows: 1

   * -
     - Trial tree, run 003
     - This run, base
   * - hold endpoints failing after the tree
     - 6,136, worst -275.8 ps
     - 1,576 under the 10 ps margin, worst -35.6 ps
   * - hold buffers
     - 5,383, stopped at the limit, hold missed by 63 ps
     - 2,108 at the tree and 1,475 at global route, hold met
   * - ``entry_ready`` setup
     - -74.1 ps
     - met, worst setup +85.8 ps at sign-off
   * - stage reached
     - clock tree
     - GDS and sign-off

Sign-off
--------

The first whole run (``signoff run signoff/mqa_slice.toml -j 8 --out
build/flow_slice/signoff_full``) passed every layout and timing group and
failed on the configuration. ``structure`` found write data bits 31 to 20
unread, since the slice's widest register has 20 bits, and the bench, which
runs the whole chip, found no model of the ring macro, so ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` could not run::

   FAIL  structure    5 of 6 items passed, 18 s
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[20], ...
   ERROR bench        0 of 1 items passed, 42 s
           error run: the bench does not build: %Error-MODMISSING: rtl/mqa_ring_ram.sv:12:3: Cannot find file
           containing module: 'fakeram7_256x256'
   SIGNOFF FAIL mqa_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, record

With an ``[[allow]]`` entry for those bits and a ``[[macro]]`` entry for
``fakeram7_256x256`` in the configuration, the same layout was run again.
Its main lines are in ``signoff/reports/mqa_slice_first.txt``::

   PASS  power        3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 492 s
   FAIL  mutants      1 of 2 items passed, 495 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL mqa_slice (not signed off): 26 passed; failed: mutants, record

The run gave 50.9 mW (46.6 mW of it in the memories, as Liberty and the
specification's figures state them), a static drop of 0.23% (1.63 mV)
against the slice's 1.0%, and one egress update per cycle in the bench.
The surviving mutants lie in the throttle's configuration read and session
charge, the configuration block's request reset and a write buffer's push.
They need better tests, not layout work. ``record`` wants a row in
``runs/signoff.csv`` from a run with ``--record``.

Not checked
-----------

The late-change outline has no sign-off configuration of its own. Its
figures rest on a copy of the slice configuration that was taken before
``scan_mode`` joined the held scan controls, with the late files. The top's
half of ``check-clock`` failed to read the top's placed DEF and says nothing
about the top. The views of both outlines were written from ``6_final`` with
the one extracted SPEF, and no top run has read them yet.

You can repeat the run with ``make -f tools/slice.mk slice-ci
slice-layout slice-views SLICE_THREADS=8``, and the late change with
``make -f tools/slice.mk slice-place slice-place-check slice-layout
SLICE_OUTLINE=late`` and ``make -f tools/slice.mk slice-views-late``.
