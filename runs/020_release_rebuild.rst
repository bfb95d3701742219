020 Rebuild from a clean checkout with content digests
======================================================

Synthesis of both levels and the top's placement now depend on the sums of
their inputs rather than on their dates, and the top's placement cleans the
flow's earlier results before it runs. To see that the full build still
comes back from the committed files alone, ``make signoff`` was run on a
fresh clone of commit ``b528505`` with an empty ``build/`` folder and an
empty home folder. It took 133 minutes, and every step passed::

   === slice_signoff: PASS (540 s)
   SIGNOFF PASS mqa_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === slice_late_signoff: PASS (572 s)
   SIGNOFF PASS mqa_slice-late: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === top_signoff: PASS (3276 s)
   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   failed steps: none
   24 passed, 0 failed

The lock check is not applicable in a clone outside the project's working
folder, as in runs 013 and 018. Every figure of the four reports equals that
of runs 016 and 017 except the bench's own simulation time, the record check
passed at each level, and the routed netlists of both tops are byte for byte
those of run 017. Flat timing and the IR sum gave the figures of run 018.

Before the clean run, ``make top-place`` was run twice in a scratch clone on
the slice views of run 016. The first run synthesized and placed the top and
gave a placed DEF identical to that of run 017. The second did nothing.
Touching the RTL, the constraints and a hook script without changing them
started no stage, and a changed line in the constraints rewrote the digest of
the top's synthesis.
