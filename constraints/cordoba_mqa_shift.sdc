# Top constraints, scan shift

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test controls
# scan_mode high holds the synchronizers inactive and opens every clock gate. scan_en is left free, so that its
# paths to the scan enables are timed with the other inputs.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only ring memory
# The ring RAM has a typical view alone, so its delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Fabric ports
# The AHB ports and chain 19 reach only hclk registers.
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[19]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[19]}]
set_input_delay {*}$fabric_edge -max 2500 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 2500 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Core ports
# Every other data port is timed against the core tester clock, the chains and their controls included.
set core_inputs {entry*_valid entry*_data[*] credit_return replay_request replay_start[*] scan_en scan_mode}
set core_outputs {entry*_ready notice*_valid notice*_data[*] egress_valid egress_data[*] egress_link_up}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 2500 [get_ports $core_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 2500 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_outputs]

# Asynchronous resets
# rst_n and hresetn only enter two-flop synchronizers in both domains, so they carry a bound of one tester period instead of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# Chains never mix the two clocks, and the functional crossings end on synchronizers or on handshake-held registers, so each path is bounded by one tester period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
