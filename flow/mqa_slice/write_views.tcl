# Slice abstract and timing views

set view $::env(VIEW)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Load the placed slice
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Write the abstract with every used layer blocked over the slice
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mqa_slice.lef
  puts "views: wrote $out_dir/mqa_slice.lef"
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
read_sdc $view_sdc

# Estimate the wires of the placed slice
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write one corner's model
write_timing_model -library_name mqa_slice_$view -cell_name mqa_slice $out_dir/mqa_slice_$view.lib
puts "views: wrote $out_dir/mqa_slice_$view.lib"
