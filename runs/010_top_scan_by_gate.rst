010 Top scan chains by clock-gate group
=======================================

The routed top of run 007 had 8,314 hold buffers in the base outline and
10,071 in the late one, against 15,700 synthesized cells. Run 007 found most
of them on the scan inputs of the merger's buffer registers. This run traced
every scan link of the routed top back over its buffers to the flop before it
(``make -f tools/top.mk trace-scan-links``, ``scripts/trace_scan_links.tcl``)
and sorted the links by whether both flops stand behind the same clock gate.

Cause
-----

The chains were stitched by location only. The merger's seven buffer slots of
each lane each have a clock gate of their own, and their registers are placed
bit by bit beside each other, so almost every link went from one gated branch
to another. Links across gated branches carry the skew between those branches
into the shift path, and hold repair padded most of them::

   scan links within a gate group: 2208, with 132 buffers
   scan links across gate groups: 5064, with 4152 buffers

Fix
---

``flow/cordoba_mqa/config.mk`` now sets ``MQA_SCAN_ORDER = gate``. The stitch
script still splits each clock's flops into strips of equal count, one for
each chain, and runs away from the pins in the west half of a strip and back
in the east half. Inside each half it now takes the flops gate group by gate
group, the groups in the order of their centres and each group in a snake. A
chain then crosses from one gated branch to the next about once a group. The
slice keeps the order by location, so its signed-off layout does not change.
The top was taken again from synthesis's netlist to GDS in both outlines with
the same settings otherwise.

Results
-------

Hold and setup of the top alone come from the flow's final report, flat
figures from ``make -f tools/top.mk flat-timing`` on the routed netlists and
parasitics of the top and all four slice copies. The memories have typical
views only, so every timing figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, by location
     - Base, by gate group
     - Late, by location
     - Late, by gate group
   * - scan links across gate groups
     - 5,064
     - 199
     - 4,949
     - 198
   * - buffers on scan links
     - 4,284
     - 658
     - 4,120
     - 694
   * - hold buffers
     - 8,314
     - 5,046
     - 10,071
     - 5,489
   * - routed cells, slices and macros aside
     - 36,631
     - 33,725
     - 39,920
     - 35,159
   * - flat setup, ``func``, slow (ps)
     - +70.2
     - +70.2
     - +38.7
     - +45.2
   * - flat hold, fast (ps)
     - +9.4
     - +9.5
     - +8.0
     - +8.2
   * - router violations
     - 0
     - 0
     - 0
     - 0

The worst flat paths lie inside the slices and did not change. The top was
then given to the whole sign-off runs of record 011.

What is left
------------

Of the 5,046 hold buffers of the base outline, 3,384 pad the entry inputs on
their way to the west port registers. The entry pins' minimum input delay of
0 ps counts from the mean clock arrival of the core registers, and the west
port registers, behind their own clock gates at the far end of the tree,
are clocked about 19 ps after that mean at the fast corner (253 ps against
234 ps).

A trial in a scratch build fed the four entry gates, after the tree was
built, from the net one level up the tree, the ancestor whose arrival
brought their registers nearest the mean at the slow corner (25 ps
earlier). It cut the hold buffers of the base top from 5,046 to 4,444 and
the padded entry inputs' buffers from 3,384 to 2,807, but flat hold fell
from +9.5 to +5.8 ps. Most of the padding that is left comes from the 5%
derate on an insertion delay of about 420 ps at the slow corner and the
8 ps hold uncertainty, which no feed point inside a balanced tree removes.
The trial was not kept, and its hook is not in the repository.
