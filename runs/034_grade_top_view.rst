034 The grade top's timing view against flat timing
====================================================

The failing check
-----------------

In release 1.4 the view check of the grade's top (``make top-views
TOP_OUTLINE=1ghz``, step ``top_1ghz_views`` of ``make signoff``) failed at
the slow corner on one arc::

   clock_to_output_min      503    -13.34    -0.13  ahb_hresp (372.45 against 385.79)
   liberty-flat slow: largest difference -13.34 ps, clock_to_output_min of ahb_hresp against hclk, 2472 arcs compared
   liberty-flat slow: FAIL, 13.34 ps is over the limit of 10.00 ps

The late outline's top showed the same arc 8.05 ps early at SS and
4.73 ps early at FF, and the grade's 6.94 ps early at FF, all inside the
limit.

Diagnosis
---------

Run 033 put the error down to the port's last stage: a timing buffer
(BUFx8) after the port buffer, driving 118 um of wire up the channel to the
north edge. That does not hold. Long port wires are common at the north
edge: 161 outputs of the base top, 164 of the late one and 61 of the grade
run more than 40 um from their last driver to their pin, up to 194 um. In
the grade the 33 outputs ``ahb_hrdata[31:0]`` and ``ahb_hreadyout`` are
driven through BUFx6f or BUFx8 cells over 118 to 123 um of wire, like
``ahb_hresp``, and their views agreed with flat timing within 0.60 ps. The
base top's ``ahb_hresp`` also runs 112 um from a BUFx2 and agreed within
0.23 ps.

The error follows the path's start instead. In a timing session of the
grade's top at SS, without derates, the earliest fall at ``ahb_hresp``
starts at ``u_ahb.state[1]`` (406.09 ps) and the view gave 392.05 ps.
Disabling the arcs of single registers and writing the model again gave:

.. list-table:: Earliest fall at ``ahb_hresp``, grade top, SS, no derates (ps)
   :header-rows: 1

   * - Arcs disabled
     - Earliest path from
     - Timed
     - View
   * - none
     - ``state[1]``, into ``_17267_/A`` (AND3x1)
     - 406.09
     - 392.05
   * - ``state[1]``
     - ``state[0]``, into ``_17267_/C``
     - 412.55
     - 399.32
   * - ``state[0]`` and ``state[1]``
     - ``state[2]``, through an inverter into ``_17267_/B``
     - 434.24
     - 433.43
   * - ``state[0]``, ``state[1]`` and ``state[2]``
     - the fabric reset synchronizer
     - 451.92
     - 451.66

The view is early only while a second input of the AND gate carries a path
from the same clock edge. The router's model writer, by its default, takes
the inputs of a gate that carry paths from one clock edge as switching
together, which makes the gate faster. Its own timing reports take the
registers as separate signals, and the timer of the sign-off's timing check
(OpenROAD's OpenSTA) has no such model at all. With the model written with
each gate's inputs timed one by one, the same arc reads 405.84 ps against
406.09 ps timed. The setting is ``tools/view_model.tcl``. It does not touch
the layout, the abstract or the mode constraints.

.. list-table:: ``ahb_hresp``, earliest clock-to-output at SS without derates (ps)
   :header-rows: 1

   * - Build
     - OpenSTA, flat
     - Router, flat
     - View of release 1.4
     - View now
   * - base
     - 380.91
     - 373.97
     - 373.73
     - 380.68
   * - late change
     - 345.40
     - 339.42
     - 330.95
     - 345.26
   * - 1 GHz grade
     - 406.08
     - 406.09
     - 392.05
     - 405.84

In the base and late tops the router's flat timing is itself 6 to 7 ps
early on this arc, where one register's signal reaches two inputs of a
gate, and the released base view agreed with it for that reason.

The change
----------

``flow/cordoba_mqa/write_views.tcl`` sources the file that
``VIEW_MODEL_TCL`` names just ahead of the model, and ``tools/top.mk`` gives
it ``tools/view_model.tcl`` for every top view. The views of all three tops
were written again from the routed layouts of release 1.4.

.. list-table:: Largest difference of ``make liberty-flat``, SS / FF (ps)
   :header-rows: 1

   * - Build
     - Release 1.4
     - Now
   * - base
     - +3.41 / +1.78
     - +6.38 / +2.90
   * - late change
     - -8.05 / -4.73
     - +5.74 / +2.71
   * - 1 GHz grade
     - -13.34 (fail) / -6.94
     - +6.36 / +1.91

The largest differences now are ``ahb_hresp`` and ``ahb_hreadyout``, where
the router's flat timing runs early as above. To see the views against the
sign-off's timer, ``scripts/liberty_flat.tcl`` was also run unchanged in
OpenSTA (``sta``) at SS on all three builds, and its figures compared with
``scripts/liberty_flat.py``:

.. list-table:: Largest difference against flat timing in OpenSTA, SS (ps)
   :header-rows: 1

   * - Build
     - View of release 1.4
     - View now
   * - base
     - -6.83 (``ahb_hresp``)
     - +3.45 (``scan_out[14]``, latest)
   * - late change
     - -13.73 (``ahb_hresp``)
     - +4.10 (``scan_in[12]``, setup)
   * - 1 GHz grade
     - -13.33 (``ahb_hresp``)
     - -4.69 (``egress_valid``, latest)

That comparison is not part of the build. The FF corner was not run in
OpenSTA.

The slices
----------

No output of a slice's views lies behind such a gate (the views mark
none). The flat-figure script was run on each routed slice alone (a copy
with the slice as the linked design), and the slice views of release 1.4
agree with it within 0.71 ps at SS and 0.46 ps at FF in all three builds.
Written with the inputs timed one by one, they would differ by up to
6.56 ps (setup of ``entry_valid``), because the router times a signal that
reaches two inputs of a gate as switching together on the setup side too.
The slices' views are the top's flow inputs and stay as released, so every
layout of release 1.4 stands unchanged.

Other checks
------------

The view check's bad input still fails (``make liberty-flat-bad``:
659.89 ps over the limit, and the fast over slow ratio of 1.00). The fast
over slow clock-to-output ratio of the new top views is at most 0.60, 0.60
and 0.62. The LEF and the ``func`` and ``shift`` constraints of every view
set are equal byte for byte to those of release 1.4.

The ir item of the base top was run alone again with version 1.6d of the
command and read the node of a slice as before: 3.2703% (VDD, ``u_slice2``)
and 2.8561% (VSS, ``u_slice1``).

Clean rebuild
-------------

Commit ``bfa2eeb`` was cloned into ``/var/cache/cordoba/release141`` and
rebuilt with ``make signoff`` in 96 minutes. All 52 steps passed,
``top_1ghz_views`` among them. Every routed DEF, every slice view and every
top view came out equal byte for byte to those of the project build. The
slices gave SIGNOFF PASS and the tops SIGNOFF OPEN on the ir item alone,
each held to its record of run 033 (``record``: 17 of 17 items at each
slice, 18 of 18 at each top)::

   SIGNOFF PASS mqa_slice_eco2-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mqa_slice_eco2-late: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mqa_slice_1ghz_eco2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cordoba_mqa_eco2-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cordoba_mqa_eco2-late (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cordoba_mqa_1ghz_eco2 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The ir items read 3.27% and 2.86% (base), 3.95% and 3.02% (late) and
3.62% and 3.16% (grade) at a slice's node, as in run 033, and
``make eco2-ir-total`` passed. Excerpts are in
``signoff/reports/*_clean141.txt``. No ``--release`` run was made.

The landing check on a clean clone of ``b13e0a0`` with an empty home folder
passed 19 of 19 steps in 20 minutes.
