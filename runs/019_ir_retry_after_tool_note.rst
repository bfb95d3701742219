019 Second retry of the top's ir item
=====================================

The top's ir item was run alone again on the routed layouts of run 017, in
both outlines, with the sign-off command's version 1.6d::

   signoff run signoff/cordoba_mqa.toml --only ir --out build/signoff/ir_retry_base
   signoff run signoff/cordoba_mqa.toml -D outline=late --only ir --out build/signoff/ir_retry_late

Both gave the figures of runs 014 and 017 to the last digit, so the item
stays open on the pending list and ``make ir-total`` still stands in::

   OPEN  ir           0 of 2 items passed, 338 s
           fail drop/VDD: 3.2196 % (at most 2), 22.5 mV at u_slice0 (96.714, 234.624)
           fail drop/VSS: 3.2996 % (at most 2), 23.1 mV at u_slice1 (299.322, 234.24)
   OPEN  ir           0 of 2 items passed, 344 s
           fail drop/VDD: 3.506 % (at most 2), 24.5 mV at u_slice0 (96.714, 221.124)
           fail drop/VSS: 3.4999 % (at most 2), 24.5 mV at u_slice3 (299.322, 54.93)

The slice's timing views of the base outline were checked again for the
fast view carrying the slow clock-to-output. Each view is still written in a
session of its own, from constraints without port drivers, and the
clock-to-output arcs (first table entry, rising output, all 562 arcs) differ
by corner as they should:

.. list-table::
   :header-rows: 1

   * - View
     - Smallest (ps)
     - Largest (ps)
   * - slow
     - 303.0
     - 489.9
   * - typical
     - 214.9
     - 331.0
   * - fast
     - 165.5
     - 246.2

The flat timing script loads both corners in one session. The design has no
generated clock, so the mixing of corners in a generated clock's latency
does not arise there, and each corner's parasitics are read by name.
Nothing was rebuilt, and no figure of the README changed.
