023 Rebuild from a clean checkout after run 022
===============================================

``make signoff`` was run on a fresh clone of commit ``933a04a`` with an
empty ``build/`` folder and an empty home folder, to see that the layouts of
run 022 come back from the committed files alone. It took 154 minutes, and
every step passed::

   === slice_signoff: PASS (677 s)
   SIGNOFF PASS mqa_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === slice_late_signoff: PASS (600 s)
   SIGNOFF PASS mqa_slice-late: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === top_signoff: PASS (3263 s)
   SIGNOFF OPEN cordoba_mqa-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   === top_late_signoff: PASS (3004 s)
   SIGNOFF OPEN cordoba_mqa-late (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   failed steps: none
   24 passed, 0 failed

The lock check is not applicable in a clone outside the project's working
folder, as in runs 018 and 020. The record check passed at each level.
Every figure of the four reports equals that of runs 016 and 022 except the
bench's own simulation time, and the routed DEF files of both tops are
those of run 022 line for line, dates aside. Flat timing (+53.5 / +9.5 ps
base, +51.1 / +8.2 ps late) and the IR sum (1.74% at most) gave the figures
of run 022.
