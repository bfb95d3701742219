# Top view timing settings

# Time the inputs of a gate one by one, as flat timing and the sign-off timer do
# By default the model takes two paths from one clock edge that meet at a gate as switching together, and gives the
# output an earlier clock-to-output than any path has. In release 1.4 that put the grade's ahb_hresp 14 ps ahead of
# flat timing (run 034).
set_joint_inputs 0
