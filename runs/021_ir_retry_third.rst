021 Third retry of the top's ir item
====================================

The top's ir item was run alone once more on the routed layouts of run 017,
in both outlines, with the sign-off command's version 1.6d::

   signoff run signoff/cordoba_mqa.toml --only ir --out build/signoff/ir_retry3_base
   signoff run signoff/cordoba_mqa.toml -D outline=late --only ir --out build/signoff/ir_retry3_late

Both gave the figures of runs 014, 017 and 019 to the last digit::

   OPEN  ir           0 of 2 items passed, 396 s
           fail drop/VDD: 3.2196 % (at most 2), 22.5 mV at u_slice0 (96.714, 234.624)
           fail drop/VSS: 3.2996 % (at most 2), 23.1 mV at u_slice1 (299.322, 234.24)
   OPEN  ir           0 of 2 items passed, 398 s
           fail drop/VDD: 3.506 % (at most 2), 24.5 mV at u_slice0 (96.714, 221.124)
           fail drop/VSS: 3.4999 % (at most 2), 24.5 mV at u_slice3 (299.322, 54.93)

The item stays on the pending list as a fault of the command, and
``make ir-total`` still stands in. The worst node is still the point at
which the command feeds a slice's current into the middle of its M6 supply
shapes.

A layout fix was weighed again. An M7 VDD strap over the middle of each
slice column shortens the M6 stretch of one rail only, since the VDD and VSS
shapes of the slice have the same extent and so the same midpoint. With
both rails' straps beside that point, the stretch falls from 5.3 um to about
2 um, which takes about 0.75% off a reading of 3.2 to 3.5%, so the item would
still fail. No change was made.
