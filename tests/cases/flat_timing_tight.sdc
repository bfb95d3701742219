# Functional constraints with 300 ps more setup uncertainty, so that flat timing must fail on them
source constraints/cordoba_mqa.sdc
set_clock_uncertainty -setup 335 [get_clocks clk]
