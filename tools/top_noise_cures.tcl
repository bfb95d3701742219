# Top crosstalk buffering

# Leave out the repair's buffering of nets into and over the slices against switching neighbours. No limit of the
# top asks for it, and it took 7,369 buffers in 6,806 nets at global route (run 017). Slew, load and fanout limits
# are still repaired.
set_signoff_parts -noise_cures 0
