# Slice abstract, timing views and mode constraints

set view $::env(VIEW)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Load the slice at the given stage
set stage $::env(VIEW_STAGE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Write the abstract with every used layer blocked over the slice
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mqa_slice.lef
  puts "views: wrote $out_dir/mqa_slice.lef"
  exit
}

# Write one mode's constraints with the budgets' reference registers resolved
# The source files find those registers through the sign-off helper, which the top's integrator does not have.
if {$view in {func shift}} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -digits 3 $out_dir/mqa_slice_$view.sdc
  puts "views: wrote $out_dir/mqa_slice_$view.sdc"
  exit
}

# Drop the port drivers from the constraints
# The model would otherwise count the clock port's driver into every arc, which hides hold at the top.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $out_dir/mqa_slice_$view.sdc
set sink [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# Take the wires from extraction once routed, else estimate them
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  puts "views: $stage with extracted wires and the built clock tree"
} else {
  read_sdc $view_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "views: $stage with estimated wires and ideal clocks"
}

# Write one corner's model
write_timing_model -library_name mqa_slice_$view -cell_name mqa_slice $out_dir/mqa_slice_$view.lib
puts "views: wrote $out_dir/mqa_slice_$view.lib"
