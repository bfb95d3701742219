# Boundary timing of the routed top for its Liberty view

proc fail {message} {
  puts "liberty-flat: FAIL, $message"
  exit 1
}

set top_results $::env(TOP_RESULTS)
set corner $::env(CORNER)
set out_file $::env(FIGURES)
set load $::env(PORT_LOAD)

# Check the inputs
# With SLICE_LIB set, the slices are timed by their Liberty view as in the view session, to tell the view's own
# error from the slices'.
set inputs [list $top_results/6_final.spef $::env(SDC_FILE) {*}$::env(LIBS)]
if {[info exists ::env(SLICE_LIB)]} {
  lappend inputs $top_results/6_final.odb $::env(SLICE_LIB)
} else {
  set slice_results $::env(SLICE_RESULTS)
  lappend inputs $top_results/6_final.v $slice_results/6_final.v $slice_results/6_final.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Load the corner and link the top
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SLICE_LIB)]} {
  puts "liberty-flat: top with the slice view, $corner corner"
  read_liberty $::env(SLICE_LIB)
  read_db $top_results/6_final.odb
  read_spef $top_results/6_final.spef
} else {
  puts "liberty-flat: top with every slice's routed netlist, $corner corner"
  read_verilog $slice_results/6_final.v
  read_verilog $top_results/6_final.v
  link_design cordoba_mqa
  read_spef $top_results/6_final.spef
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_results/6_final.spef
  }
}

# Read the view's constraints without port delays and drivers
# The port figures are taken against the clock port, as the view gives them, so the budgets and their reference
# registers are dropped along with the helper that finds them.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set kept {}
foreach line $lines {
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|source\s|set (core|fabric)_edge)} $line]} {
    lappend kept $line
  }
}
set bare_sdc [file rootname $out_file].sdc
set sink [open $bare_sdc w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $bare_sdc
set_propagated_clock [all_clocks]

# Zero the uncertainty and load the outputs
# The view leaves uncertainty to the reader, so each margin below is the bare check.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load $load [all_outputs]

# List the data ports
# Resets, scan_mode and the clocks carry no budget of their own.
set skipped {clk hclk rst_n hresetn scan_mode}
set inputs {}
set outputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend outputs $port
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set period [dict create]
foreach clock [all_clocks] {
  dict set period [get_name $clock] [get_property $clock period]
}

set figures [open $out_file w]
puts $figures "# skipped: $skipped"
puts $figures "# port\tcheck\tclock\tps"

# Take each output against each clock
# Inputs have no delay yet, so every path found starts at a register or a slice. With the output delay at 0, the
# arrival is the period less the setup slack, or the hold slack.
foreach clock $clocks {
  set_output_delay 0 -clock $clock -add_delay $outputs
}
set count 0
foreach port $outputs {
  set name [get_full_name $port]
  foreach clock $clocks {
    foreach side {max min} check {clock_to_output_max clock_to_output_min} {
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -endpoint_path_count 4]
      foreach end $ends {
        set capture [get_property $end endpoint_clock]
        if {$capture eq "" || [get_name $capture] ne $clock} continue
        set slack [get_property $end slack]
        set arrival [expr {$side eq "max" ? [dict get $period $clock] - $slack : $slack}]
        puts $figures [format "%s\t%s\t%s\t%.2f" $name $check $clock $arrival]
        incr count
        break
      }
    }
  }
}
puts "liberty-flat: $count output figures"

# Take each input into the registers of each clock
# A margin is the data delay less the capture clock's latency plus the register's setup, or the latency less the
# data delay plus hold. With the input delay at 0 on the same clock, that is the period less the setup slack, or
# the negative hold slack.
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} check {setup hold} {
    set found {}
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set capture [get_property $end endpoint_clock]
      set launch [get_property $end startpoint_clock]
      if {$capture eq "" || $launch eq "" || [get_name $launch] ne [get_name $capture]} continue
      set clock [get_name $capture]
      if {[dict exists $found $clock]} continue
      if {[string first / [get_full_name [get_property $end endpoint]]] < 0} continue
      set slack [get_property $end slack]
      set margin [expr {$side eq "max" ? [dict get $period $clock] - $slack : -$slack}]
      dict set found $clock 1
      puts $figures [format "%s\t%s\t%s\t%.2f" $name $check $clock $margin]
      incr count
    }
  }
}
puts "liberty-flat: $count input figures"
close $figures
puts "liberty-flat: wrote $out_file"
