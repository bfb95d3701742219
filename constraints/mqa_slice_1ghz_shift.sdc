# Slice constraints, 1 GHz grade, scan shift

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Typical-only memories
# The bank and queue RAMs have a typical view alone, so their delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The top's launching registers give every data input at least 15 ps after the mean arrival at the fast corner.
set min_input 15
# The top's register and its wire along the band take 500 ps of the 965 ps that the uncertainty leaves.
set outside_share 500

# Reset from the register beside the slice
set_input_delay {*}$outside -max $outside_share [get_ports rst_n]
set_input_delay {*}$outside -min $min_input [get_ports rst_n]

# Entry
set_input_delay {*}$outside -max $outside_share [get_ports {entry_valid entry_data[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {entry_valid entry_data[*]}]
# entry_ready reaches the top's pin with no register between, so its budget holds the top's 530 ps outside and the wire to the west edge.
set_output_delay {*}$outside -max 780 [get_ports entry_ready]
set_output_delay {*}$outside -min 0 [get_ports entry_ready]

# Notice
set_output_delay {*}$outside -max $outside_share [get_ports {notice_valid notice_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {notice_valid notice_data[*]}]

# Dispatch
set_output_delay {*}$outside -max $outside_share [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -max $outside_share [get_ports disp_credit]
set_input_delay {*}$outside -min $min_input [get_ports disp_credit]

# Overload level
set_input_delay {*}$outside -max $outside_share [get_ports {overload_level[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {overload_level[*]}]

# Configuration
set_input_delay {*}$outside -max $outside_share [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min $min_input [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $outside_share [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# Events
set_output_delay {*}$outside -max $outside_share [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Scan
# The chain ports run through the top to the tester pins, with no register assumed there, so the slice takes half the shift period.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en comes from the tester's pin through the top as the chains do, so it takes the same half of the period.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
