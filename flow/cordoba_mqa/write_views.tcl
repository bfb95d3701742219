# Top abstract, timing views and mode constraints

set view $::env(VIEW)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Load the routed top
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract from the shapes themselves, with the reserved M7 groups open
# A blanket blockage of every used layer would close the M7 tracks that the chip routes over the block, and so
# would the blockages that kept the block's own wires off them. scripts/top_abstract.py then blocks the other
# layers whole and makes the M9 straps the supply pins.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set reserved 0
  set groups [open $out_dir/reserved_m7.txt w]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      puts $groups "[$box xMin] [$box xMax] [$box yMin] [$box yMax]"
      odb::dbObstruction_destroy $obstruction
      incr reserved
    }
  }
  close $groups
  puts "views: $reserved reserved M7 groups left open"

  # List the M9 supply straps, where the chip connects the grid
  set straps [open $out_dir/supply_m9.txt w]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          puts $straps "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $straps

  write_abstract_lef $out_dir/cordoba_mqa_shapes.lef
  puts "views: wrote $out_dir/cordoba_mqa_shapes.lef"
  exit
}

# Write one mode's constraints with the budgets' reference registers resolved
# The source files find those registers through the sign-off helper, which the chip does not have.
if {$view in {func shift}} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $out_dir/cordoba_mqa_$view.sdc
  puts "views: wrote $out_dir/cordoba_mqa_$view.sdc"
  exit
}

# Drop the port drivers from the constraints
# The model would otherwise count the clock port's driver into every arc, which hides hold at the chip level.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $out_dir/cordoba_mqa_$view.sdc
set sink [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# Time the routed top with its extracted wires and built trees
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Apply the model's own timing settings, where the flow gives them
if {[info exists ::env(VIEW_MODEL_TCL)]} {
  source $::env(VIEW_MODEL_TCL)
}

# Write one corner's model
write_timing_model -library_name cordoba_mqa_$view -cell_name cordoba_mqa $out_dir/cordoba_mqa_$view.lib
puts "views: wrote $out_dir/cordoba_mqa_$view.lib"
