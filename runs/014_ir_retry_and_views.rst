014 Retry of the top's ir item, and checks of the views and flat timing
=======================================================================

The top's ir item was run again on the routed base outline of run 011, alone,
with the same sign-off command (version 1.6d)::

   signoff run signoff/cordoba_mqa.toml --only ir --out build/signoff/ir_retry_base

It gave the same result as before, so the item stays open on the pending list
with the stand-in check::

   OPEN  ir           0 of 2 items passed, 341 s
           fail drop/VDD: 3.2201 % (at most 2), 22.5 mV at u_slice0 (96.714, 234.624)
           fail drop/VSS: 3.2994 % (at most 2), 23.1 mV at u_slice1 (299.322, 234.24)
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 160 points of power.sources

The timing views were then checked for a known trap: with several corners
loaded in one session, a fast view can carry the slow clock-to-output and so
hide hold misses at the next level. Both levels already write each view in a
session of its own, and the first clock-to-output entry of each view confirms
it (smallest input slew and load, rising output):

.. list-table::
   :header-rows: 1

   * - View
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - slice, ``cfg_rvalid``
     - 339.4
     - 237.6
     - 180.7
   * - top, ``ahb_hreadyout``
     - 435.6
     - 310.0
     - 238.0

Flat timing now reads each level's parasitics once for each corner, by name,
in place of one read for both. The figures did not change, in either mode or
outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup, func (ps)
     - Hold, func (ps)
     - Setup, shift (ps)
     - Hold, shift (ps)
   * - base
     - +70.2
     - +9.5
     - +6926.0
     - +9.5
   * - late
     - +45.2
     - +8.2
     - +6919.6
     - +8.2

The check still fails on the tight constraints of ``tests/cases``
(``flat: FAIL, func worst max slack -229.77``). No layout was rebuilt.
