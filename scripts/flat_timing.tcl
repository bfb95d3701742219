# Flat timing across the hierarchy

set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)
set mode $::env(FLAT_MODE)
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
set sdc_file [dict get [list func constraints/cordoba_mqa$grade.sdc shift constraints/cordoba_mqa_shift.sdc] $mode]
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}

# Check the inputs
set inputs [list $top_results/6_final.v $top_results/6_final.spef $slice_results/6_final.v $slice_results/6_final.spef \
  $sdc_file {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat: FAIL, $file is missing"
    exit 1
  }
}

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Link the top with the routed slice netlist
# The slice's timing views are left out, so every u_sliceK takes the gate-level module.
puts "flat: linking $top_results/6_final.v with $slice_results/6_final.v"
read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design cordoba_mqa

# Annotate the top and each slice copy, once for each corner
# The kit has one set of extraction rules, so each file serves both corners. Each corner
# is annotated by name rather than relying on a read without -corner.
foreach corner {slow fast} {
  puts "flat: parasitics of the top, $corner corner"
  read_spef -corner $corner $top_results/6_final.spef
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    puts "flat: parasitics of $slice, $corner corner"
    read_spef -corner $corner -path $slice $slice_results/6_final.spef
  }
}

# Read the mode's constraints against the built tree
puts "flat: $mode constraints from $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Derate the slices' typical-only memories as the ring's
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Report setup at the slow corner
puts "flat: $mode setup, slow corner"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}

# Report hold at both corners
foreach corner {slow fast} {
  puts "flat: $mode hold, $corner corner"
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
  report_checks -path_delay min -corner $corner -fields {fanout cap slew}
}

# Report the paths across the slice boundaries
puts "flat: $mode paths across the slice boundaries"
set boundary [get_pins -filter "direction != internal" {u_slice0/* u_slice1/* u_slice2/* u_slice3/*}]
report_checks -path_delay max -corner slow -through $boundary -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through $boundary -group_path_count 5 -format end
report_checks -path_delay min -corner slow -through $boundary -group_path_count 5 -format end

# Report the worst hold over both corners and the clock arrivals
report_worst_slack -min
report_tns -min
report_clock_latency -corner slow
report_clock_latency -corner fast

# Fail on a negative slack
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side]
  if {[scan [lindex [split [string trim $text] \n] end] "worst slack $side %f" slack] != 1} {
    puts "flat: FAIL, no worst $side slack in the report"
    exit 1
  }
  if {$slack < 0} {
    puts "flat: FAIL, $mode worst $side slack $slack"
    exit 1
  }
}
puts "flat: done, $mode"
