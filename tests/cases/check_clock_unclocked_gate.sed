# Cut the first clock gate off the clock net, which leaves its flops with no clock
/^ *- clk ( PIN clk )/s/ ( [^ ]*u_icg CLK )//
