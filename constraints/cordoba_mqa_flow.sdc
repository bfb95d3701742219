# Top constraints for the layout flow

# Test mode
# scan_mode is static for the whole of a test and reaches outputs through the reset and link logic, so the flow
# times functional clocking with it low. scan_en stays free, so that the shift paths get their hold repair.
set_case_analysis 0 [get_ports scan_mode]

# Core and fabric clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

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

# West edge entries
set_input_delay {*}$core_edge -max 470 [get_ports {entry*_valid entry*_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {entry*_valid entry*_data[*]}]
set_output_delay {*}$core_edge -max 530 [get_ports entry*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports entry*_ready]

# West edge notices
set_output_delay {*}$core_edge -max 530 [get_ports {notice*_valid notice*_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {notice*_valid notice*_data[*]}]

# East edge egress
set_output_delay {*}$core_edge -max 640 [get_ports {egress_valid egress_data[*] egress_link_up}]
set_output_delay {*}$core_edge -min 0 [get_ports {egress_valid egress_data[*] egress_link_up}]

# East edge credit return and replay request
set_input_delay {*}$core_edge -max 590 [get_ports {credit_return replay_request replay_start[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {credit_return replay_request replay_start[*]}]

# North edge AHB-Lite
set_input_delay {*}$fabric_edge -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_edge -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_edge -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_edge -min 0 [get_ports -filter "direction == output" ahb_*]

# North edge scan
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 470 [get_ports [concat scan_mode $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_mode $core_scan_in]]

# Scan enable
# scan_en switches only in shift, whose constraints time it with 2.5 ns of the 10 ns cycle. Here it is timed against
# the core clock, so it gets no outside delay, and repair still keeps its tree to the slices short.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_output_delay {*}$core_edge -max 530 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# Fabric scan chain
# Chain 19 holds only hclk registers, so its ports take the fabric clock and the AHB budget.
set_input_delay {*}$fabric_edge -max 1250 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_edge -max 1250 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[19]}]

# Asynchronous resets
# rst_n and hresetn only enter two-flop synchronizers in both domains, so they carry a bound of the shorter period instead of a budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# Every path between clk and hclk ends on a synchronizer or on a register that a synchronized handshake holds still, so each is bounded by the period of its destination clock, not timed as a transfer.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
