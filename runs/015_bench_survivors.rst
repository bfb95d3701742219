015 Bench answers the slice's two surviving mutants
===================================================

The mutation check of the slice caught 28 of 30 mutants in run 011. It
passed its bar, but two survivors were left without a test:

* ``rtl/mqa_throttle.sv:255``, the decode ``cfg_addr[7:3] == 5'd0`` stuck
  at 1, so ``BUCKET_CYCLES`` reads bits 19:16 of ``LIMIT[0]`` (0x000F03FF
  after reset instead of 0x000003FF). The bench compared register reads
  only inside each field.
* ``rtl/mqa_write_buffer.sv:42``, ``occupied`` stuck at 1 in the push
  condition, so a write that goes straight to the macro is also kept in the
  write buffer. Data and order stay right, but the buffer fills one pop
  early and the entry port is held where the specification allows no hold.

The bench now compares every register read in all 32 bits, with zero
outside the fields (the interface specification now says so), and the
``coalesce`` run ends with bursts of 2P entries to every bank of every slice
while the bank is popped every P cycles (P = 2, 3, 5), which must pass
without a hold. Both faults were planted by hand in copies of the RTL
outside the repository and fail the changed runs. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011
     - Now
   * - ``mqa_slice`` mutants, all modules
     - 28 of 30
     - 30 of 30
   * - ``mqa_slice`` mutants, control logic
     - 20 of 20
     - 20 of 20
   * - ``cordoba_mqa`` mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Line and branch coverage, slice
     - 99.0% and 99.3%
     - 99.04% and 99.26%
   * - Bench CPU, twelve runs (slice and top)
     - 7.4 s
     - 7.7 s and 8.2 s

The figures come from ``signoff run ... --only bench,mutants,coverage`` at
each level. The longer ``coalesce`` run was then run on the netlists, since
the whole sign-off runs of run 011 used the previous bench::

   signoff run signoff/mqa_slice.toml --only gatesim -j 4 --out build/signoff_runs/gatesim_slice
   PASS  gatesim      24 of 24 items passed, 235 s
   signoff run signoff/cordoba_mqa.toml --only gatesim -j 4 --out build/signoff_runs/gatesim_top
   PASS  gatesim      24 of 24 items passed, 244 s

The late-change outlines gave the same result (24 of 24 at each level, 246
and 253 s).

``make bench-seeds`` (new) runs the twelve runs at seeds 1 to 5 and from a
random start at seeds 4, 9 and 28: 96 of 96 pass. On the planted
write-buffer fault 88 of 96 pass (``coalesce`` fails at every seed), and on
the throttle read fault 80 of 96 (``registers`` and ``reset_core``).

The top's survivor in the notice unit stays, for the reason given in the
verification document. No layout was redone. The whole sign-off runs that follow on the same
layouts are run 016.
