# Worst path groups of a routed level

proc fail {message} {
  puts "grade: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set level [setting GRADE_LEVEL]
set out [setting GRADE_OUT]
set columns {level check start_group end_group slack_ps depth buffers wire_pct skew_ps path_ps clock_to_out_ps
  adder_cells endpoints failing cause startpoint endpoint}

# Join the levels into one table
# This step needs no timing engine and runs in tclsh.
if {$level eq "table"} {
  set rows {}
  foreach name [setting GRADE_TABLE_LEVELS] {
    set file [file join $out $name.setup.tsv]
    if {![file readable $file]} {
      fail "$file is missing"
    }
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lappend rows [split $line \t]
    }
    close $channel
  }
  if {[llength $rows] < 20} {
    fail "only [llength $rows] path groups in the levels"
  }
  set rows [lsort -real -index 4 $rows]
  set channel [open [file join $out table.tsv] w]
  puts $channel [join $columns \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel

  set channel [open [file join $out table.rst] w]
  puts $channel "Worst path groups at 1.000 ns, SS\n=================================\n"
  puts $channel "The routed layouts are timed at a 1.000 ns core clock at the slow corner with 5% derates.\
    Each row is the worst path between two groups, and the list is sorted by slack.\n"
  puts $channel ".. list-table::\n   :header-rows: 1\n"
  puts $channel "   * - Level\n     - Start group\n     - End group\n     - Slack (ps)\n     - Logic depth\n     - Wire share (%)\n     - Skew (ps)\n     - Cause"
  foreach row [lrange $rows 0 [setting GRADE_TABLE_ROWS 30]-1] {
    lassign $row name check start end slack depth buffers wire skew
    puts $channel "   * - $name\n     - ``$start``\n     - ``$end``\n     - $slack\n     - $depth\n     - $wire\n     - $skew\n     - [lindex $row 14]"
  }
  puts $channel "\nOne-cycle loops\n---------------\n"
  puts $channel ".. list-table::\n   :header-rows: 1\n"
  puts $channel "   * - Level\n     - Loop\n     - Slack (ps)\n     - Logic depth\n     - Worst path"
  foreach name [setting GRADE_TABLE_LEVELS] {
    set file [file join $out $name.setup.loops.tsv]
    if {![file exists $file]} {
      continue
    }
    set channel_in [open $file]
    gets $channel_in
    while {[gets $channel_in line] >= 0} {
      lassign [split $line \t] loop_level label slack depth wire start end
      puts $channel "   * - $loop_level\n     - $label\n     - $slack\n     - $depth\n     - ``$start`` to ``$end``"
    }
    close $channel_in
  }
  close $channel
  puts "grade: [llength $rows] path groups in [file join $out table.rst]"
  exit 0
}

# Read the settings
set check [setting GRADE_CHECK setup]
set corner [setting GRADE_CORNER SS]
set libs [setting GRADE_LIBS]
set netlists [setting GRADE_NETLISTS]
set top [setting GRADE_TOP]
set spef [setting GRADE_SPEF]
set sdc_file [setting GRADE_SDC]
set slack_limit [setting GRADE_SLACK_MAX 100]
set slices {}
set inputs [concat $libs $netlists [list $spef $sdc_file]]
if {$level eq "flat"} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  set slice_spef [setting GRADE_SLICE_SPEF]
  lappend inputs $slice_spef
}
set side [dict get {setup max hold min} $check]
set prefix [file join $out $level.$check]

# Check the inputs
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out
puts "grade: $level, $check at $corner, constraints $sdc_file"

# Read the cells and the netlists
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# Annotate the level and each slice copy
read_spef $spef
foreach copy $slices {
  puts "grade: parasitics of $copy"
  read_spef -path $copy $slice_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
# Spare memory outputs and unused ports stay unannotated in a good layout, so only a count above the limit fails.
puts "grade: $unannotated unannotated drivers"
if {$unannotated > [setting GRADE_UNANNOTATED_MAX 2000]} {
  fail "$unannotated drivers without parasitics"
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Derate the slices' typical-only memories as the slice's own constraints do
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
}

# Name the group of a start or end pin
# Registers go by unit and the unit below it, with bit and copy indices folded. Ports, and the slice's pins at the
# top, go by bus.
proc group_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    return "[dict get {input in output out} [get_property $pin direction]] [regsub -all {[0-9]+} $name *]"
  }
  set instance [string map {\\ {}} [get_full_name [$pin instance]]]
  set copy ""
  if {[regexp {^(u_slice)[0-9]+/(.*)$} $instance -> copy instance]} {
    append copy */
  }
  if {[regexp {^u_slice[0-9]+$} $instance]} {
    return "u_slice*/[regsub -all {\[[0-9]+\]} [lindex [split $name /] end] {}]"
  }
  set parts [split [regsub {\$.*$} $instance {}] .]
  set units [lsearch -all -regexp [lrange $parts 0 end-1] {^u_}]
  set group [lindex $parts 0]
  if {[llength $units]} {
    set group [join [lrange $parts 0 [lindex $units [expr {min(1, [llength $units] - 1)}]]] .]
  }
  return $copy[regsub -all {\[[0-9]+\]} $group {[*]}]
}

proc is_macro {instance} {
  set cell [get_property $instance liberty_cell]
  expr {$cell ne "" && ([string match fake* [get_name $cell]] || [string match mqa_slice* [get_name $cell]])}
}

# Latency of the launching clock, at the reference register for a port
proc launch_latency {end pin} {
  set edge [dict get {max max_rise min min_rise} $::side]
  if {![$pin is_top_level_port]} {
    set clock_pin [lindex [get_pins -of_objects [$pin instance] -filter "is_register_clock==1"] 0]
    return [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_$edge]}]
  }
  set clock [get_property $end startpoint_clock]
  if {$clock eq "" || ![info exists ::reference($clock)]} {
    return 0.0
  }
  get_property $::reference($clock) arrival_$edge
}

# Measure the data path and name the likely cause
proc describe {end} {
  set points [get_property $end points]
  set pins [lmap point $points { $point pin }]
  set times [lmap point $points { expr {[$point arrival] * 1e12} }]
  set first [lindex $pins 0]
  set launch [launch_latency $end $first]
  set start_time [expr {[$first is_top_level_port] ? [lindex $times 0] : $launch}]
  set clock_to_out [expr {[lindex $times 0] - $start_time}]
  set wire 0.0
  set depth 0
  set buffers 0
  set adders 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set previous [lindex $pins $index-1]
    set delay [expr {[lindex $times $index] - [lindex $times $index-1]}]
    if {[$pin is_top_level_port] || [$previous is_top_level_port] || [$pin instance] ne [$previous instance]} {
      set wire [expr {$wire + $delay}]
      continue
    }
    incr depth
    set cell [get_property [$pin instance] liberty_cell]
    set master [get_name $cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      incr buffers
    } elseif {[regexp {^(FA|HA|MAJ|XOR|XNOR)} $master]} {
      incr adders
    }
  }
  set path [expr {[lindex $times end] - $start_time}]
  set wire_pct [expr {$path > 0 ? round(100.0 * $wire / $path) : 0}]
  set skew [expr {[$end target_clk_delay] * 1e12 - $launch}]
  set logic [expr {$depth - $buffers}]

  # Name the cause, at most two phrases in this order
  set last [lindex $pins end]
  set outside_in [expr {[$first is_top_level_port] ? [lindex $times 0] - $launch : 0}]
  set outside_out [expr {[$end is_output_delay] ? ([$end target_clk_arrival] - [$end data_required_time]) * 1e12 : 0}]
  set start_word [regsub {\[[0-9]+\]\$.*$} [get_full_name $first] {}]
  set end_word [regsub {\[[0-9]+\]\$.*$} [get_full_name $last] {}]
  set phrases {}
  if {$outside_in > 0.4 * $::period} {
    lappend phrases "input port budget"
  }
  if {$outside_out > 0.4 * $::period} {
    lappend phrases "output port budget"
  }
  if {![$first is_top_level_port] && [is_macro [$first instance]] && $clock_to_out > 0.3 * $path} {
    lappend phrases "macro clock-to-out"
  }
  if {$start_word eq $end_word && [regexp {\[([0-9]+)\]\$} [get_full_name $first] -> low]
      && [regexp {\[([0-9]+)\]\$} [get_full_name $last] -> high] && $high > $low} {
    lappend phrases "carry chain, bit $low to $high"
  } elseif {$logic >= 8 && $adders >= 0.4 * $logic} {
    lappend phrases "ripple adder chain"
  } elseif {$logic >= 12} {
    lappend phrases "deep logic, $logic levels"
  }
  if {$wire_pct >= 40} {
    lappend phrases "long wire"
  } elseif {$buffers >= 4 && $buffers >= 0.5 * $depth} {
    lappend phrases "repeated long wire"
  }
  if {$skew < -0.06 * $::period} {
    lappend phrases "late launch clock"
  }
  set cause [join [lrange $phrases 0 1] ", "]
  if {$cause eq ""} {
    set cause "cell delay"
  }
  if {$::level eq "flat" && [string match u_slice* [group_of $first]] != [string match u_slice* [group_of $last]]} {
    set cause "slice-top crossing, $cause"
  }
  dict create depth $depth buffers $buffers wire_pct $wire_pct skew_ps [format %.0f $skew] path_ps [format %.0f $path] \
    clock_to_out_ps [format %.0f $clock_to_out] adder_cells $adders cause $cause \
    startpoint [get_full_name $first] endpoint [get_full_name $last]
}

# Find the reference register of each clock's port budgets
set period [get_property [get_clocks clk] period]
foreach clock [all_clocks] {
  set options [at_mean_arrival [get_name $clock]]
  if {[dict exists $options -reference_pin]} {
    set reference($clock) [dict get $options -reference_pin]
  }
}

# Gather the worst path of every endpoint under the limit
puts "grade: gathering the $check endpoints under $slack_limit ps"
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_limit]
if {![llength $ends]} {
  fail "no $check path under $slack_limit ps"
}
set worst_slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
puts "grade: [llength $ends] endpoints, worst $check slack [format %.1f $worst_slack] ps"

# Keep the worst path of each pair of groups
set pairs [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set pair [list [group_of [get_property $end startpoint]] [group_of [get_property $end endpoint]]]
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [dict create path_end $end slack $slack endpoints 0 failing 0]
  }
  set facts [dict get $pairs $pair]
  dict incr facts endpoints
  if {$slack < 0} {
    dict incr facts failing
  }
  if {$slack < [dict get $facts slack]} {
    dict set facts slack $slack
    dict set facts path_end $end
  }
  dict set pairs $pair $facts
}

# Write the pairs, worst first
set rows {}
dict for {pair facts} $pairs {
  set row [dict create level $level check $check start_group [lindex $pair 0] end_group [lindex $pair 1] \
    slack_ps [format %.1f [dict get $facts slack]] endpoints [dict get $facts endpoints] failing [dict get $facts failing] \
    path_end [dict get $facts path_end]]
  lappend rows [list [dict get $facts slack] [dict merge $row [describe [dict get $facts path_end]]]]
}
set rows [lmap entry [lsort -real -index 0 $rows] { lindex $entry 1 }]
set channel [open $prefix.tsv w]
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join [lmap column $columns { dict get $row $column }] \t]
}
close $channel
puts "grade: [llength $rows] group pairs in $prefix.tsv"
foreach row [lrange $rows 0 9] {
  puts "grade: [dict get $row slack_ps] ps [dict get $row start_group] -> [dict get $row end_group],\
    depth [dict get $row depth], wire [dict get $row wire_pct]%, skew [dict get $row skew_ps] ps, [dict get $row cause]"
}

# Report the worst paths in full
with_output_to_variable text {
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  report_checks -path_delay $side -group_path_count 5 -format end
  foreach row [lrange $rows 0 4] {
    report_checks -path_delay $side -to [get_property [dict get $row path_end] endpoint] -fields {fanout cap slew} \
      -digits 1 -format full_clock_expanded
  }
}
set channel [open $prefix.rpt w]
puts $channel $text
close $channel
if {![regexp {worst slack} $text]} {
  fail "no worst slack in the report"
}

# Time the one-cycle loops
# Each loop starts at its registers and ends at the same registers or at the clock gate that loads them.
set loops {
  "session window charge and compare" {u_throttle\.g_session\[[0-9]+\]\.total} {u_throttle\.g_session\[[0-9]+\]\.(total|u_session_gate)}
  "pending bit set and clear" {u_slot_store\.g_bank\[[0-9]+\]\.u_pending\.g_group\[[0-9]+\]\.bits} {u_slot_store\.g_bank\[[0-9]+\]\.u_pending\.g_group\[[0-9]+\]\.(bits|u_gate)}
}
if {$level ne "top" && $check eq "setup"} {
  set instances [get_cells -hierarchical *]
  set channel [open $prefix.loops.tsv w]
  puts $channel [join {level loop slack_ps depth wire_pct startpoint endpoint} \t]
  foreach {label from_pattern to_pattern} $loops {
    set from_cells {}
    set to_cells {}
    foreach cell $instances {
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[regexp $from_pattern $name]} {
        lappend from_cells $cell
      }
      if {[regexp $to_pattern $name]} {
        lappend to_cells $cell
      }
    }
    if {![llength $from_cells]} {
      fail "loop '$label': no register matches $from_pattern"
    }
    set found [find_timing_paths -path_delay max -from $from_cells -to $to_cells -group_path_count 1]
    if {![llength $found]} {
      fail "loop '$label': no path from its registers back to them"
    }
    set end [lindex [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]] 0 1]
    set facts [describe $end]
    set slack [format %.1f [get_property $end slack]]
    puts $channel [join [list $level $label $slack [dict get $facts depth] [dict get $facts wire_pct] \
      [dict get $facts startpoint] [dict get $facts endpoint]] \t]
    puts "grade: loop '$label' $slack ps, [dict get $facts startpoint] -> [dict get $facts endpoint]"
  }
  close $channel
}

puts "grade: done, $prefix"
