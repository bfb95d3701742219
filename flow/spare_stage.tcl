# Spare cell islands on a routed level

set start [clock seconds]
set_thread_count $::env(SPARE_THREADS)
set out_dir $::env(SPARE_OUT)
file mkdir $out_dir

proc note {text} {
  puts [format "spare: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the routed layout of release 1.2
read_db $::env(SPARE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "read $::env(SPARE_IN)"

# Read the island plan: one line a cell
set islands {}
set plan [open $::env(SPARE_TABLE)]
foreach line [split [read $plan] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line island kind x_um y_um name master x y orient
  if {![dict exists $islands $island]} {
    dict set islands $island [dict create kind $kind place_x $x_um place_y $y_um cells {}]
  }
  dict set islands $island cells [concat [dict get $islands $island cells] [list [list $name $master $x $y $orient]]]
}
close $plan
if {[dict size $islands] == 0} {
  error "no islands in $::env(SPARE_TABLE)"
}
note "[dict size $islands] islands in $::env(SPARE_TABLE)"

# Record pins of every signal net ahead of the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  lsort $pins
}
proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

# Take the filler cells out, and keep their masters for the refill
set fill_masters {}
set fillers_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers_removed
    if {[$master getName] ni $fill_masters} {
      lappend fill_masters [$master getName]
    }
  }
}
remove_fillers
note "$fillers_removed filler cells removed"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Record each net's wiring by its length and extent, to find the nets that the router moves
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return [list [$wire getLength]]
  }
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires_before {}
foreach net [signal_nets] {
  dict set wires_before [$net getName] [wire_print $net]
}

# Open the incremental global route with the level's layers and adjustments
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
}
# Tie nets stay on M1 to M5, clear of the top's reserved M7 tracks
# The router takes M4, and at the top a few M5 hops, where M2 and M3 are taken over an island.
set tie_top_layer 5
global_route -start_incremental

# Place each island's cells in the free sites that the plan gives
set added_cells {}
dict for {island fields} $islands {
  foreach cell [dict get $fields cells] {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "instance $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $name
  }
}
global_connect
note "[llength $added_cells] spare cells placed"

# Tie every spare input to the island's tie-low cell, and leave every output open
# Clock, scan input and scan enable of each spare flop are tied too, so that the flop stays off the built tree.
set tie_nets {}
dict for {island fields} $islands {
  set tie [$block findInst spare_${island}_tielo]
  if {$tie eq "NULL"} {
    error "island $island has no tie-low cell"
  }
  set net [odb::dbNet_create $block spare_${island}_tie_low]
  if {$net eq "NULL"} {
    error "net spare_${island}_tie_low exists already"
  }
  [$tie findITerm L] connect $net
  set inputs 0
  foreach cell [dict get $fields cells] {
    set inst [$block findInst [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr inputs
      }
    }
  }
  lappend tie_nets [$net getName]
  dict set islands $island inputs $inputs
}
note "[llength $tie_nets] tie nets made"

# Check that the plan's places are legal with every start cell locked
# The legalizer then moves no start cell, and a spare only where the plan overlaps something.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displaced 0
dict for {island fields} $islands {
  foreach cell [dict get $fields cells] {
    lassign $cell name master_name x y orient
    if {[[$block findInst $name] getLocation] ne [list $x $y]} {
      incr displaced
    }
  }
}
note "$displaced spare cells moved from their planned sites by legalization"

# Route the tie nets, and any net whose pins changed, then close the incremental global route
set touched {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "[llength $touched] nets to route"
global_route -end_incremental
set route_args [list -output_drc $out_dir/spare_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # A pin without an access point can stop the router on nets that were not touched. Their wires go too, and the
  # route runs again.
  note "detailed route stopped: $message"
  set stuck {}
  foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getName] ni $stuck} {
      lappend stuck [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[llength $stuck] == 0} {
    error "detailed route stopped and named no net: $message"
  }
  note "routing again with the wires of [llength $stuck] more nets removed: $stuck"
  lappend touched {*}$stuck
  detailed_route {*}$route_args
}

# Find every net whose wiring the router changed
set rerouted {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_print $net]} {
    lappend rerouted $name
  }
}
set neighbours [llength [lmap name $rerouted {expr {[string match spare_*_tie_low $name] ? [continue] : $name}}]]
note "[llength $rerouted] nets with new wiring, $neighbours of them start nets that the router moved"

# Find the highest layer of each tie net's wires
proc wire_top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}
set tie_over_top {}
set tie_levels {}
foreach name $tie_nets {
  set level [wire_top_layer [$block findNet $name]]
  dict set tie_layers $name $level
  dict incr tie_levels M$level
  if {$level > $tie_top_layer} {
    lappend tie_over_top $name
  }
}
note "[llength $tie_over_top] tie nets reach above M$tie_top_layer"

# Fill the rows again
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check the routing
drt::check_drc -output_file $out_dir/spare_drc.rpt
set drc_report [open $out_dir/spare_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set routed [design_is_routed -verbose]
set antenna_violations [check_antennas -report_file $out_dir/spare_antennas.rpt]
note "router check: $route_violations violations, routed $routed, $antenna_violations antenna violations"

# Count what moved, changed or went among the start cells
set moved 0
set removed 0
set changed 0
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $cells_before $name] master_name x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    incr changed
  }
}

# Write the report
set report [open $out_dir/spare_report.txt w]
puts $report "Spare cells on [$block getName]"
puts $report ""
puts $report "Input        $::env(SPARE_IN)"
puts $report "Plan         $::env(SPARE_TABLE)"
puts $report [format "Run time     %d s on %s threads" [expr {[clock seconds] - $start}] $::env(SPARE_THREADS)]
puts $report ""
set light 0
dict for {island fields} $islands {
  if {[dict get $fields kind] eq "light"} {
    incr light
  }
}
puts $report "Islands             [dict size $islands], $light light and [expr {[dict size $islands] - $light}] control"
puts $report "Cells added         [llength $added_cells]"
set masters {}
foreach name $added_cells {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
foreach key [lsort [dict keys $masters]] {
  puts $report [format "  %-28s %d" $key [dict get $masters $key]]
}
puts $report "Tie nets            [llength $tie_nets], by top layer: [lsort -stride 2 $tie_levels]"
puts $report "Cells off plan      $displaced"
puts $report "Start cells moved   $moved"
puts $report "Start cells resized $changed"
puts $report "Start cells removed $removed (filler cells removed ahead of the stage and placed again: $fillers_removed)"
puts $report "Nets routed         [llength $rerouted], $neighbours of them start nets that the router moved"
puts $report "Router violations   $route_violations"
puts $report "Fully routed        [expr {$routed ? "yes" : "no"}]"
puts $report "Antenna violations  $antenna_violations"
puts $report ""
puts $report "Islands (um): name, kind, planned place, tie net, inputs tied, top layer of the tie net"
dict for {island fields} $islands {
  set name spare_${island}_tie_low
  puts $report [format "  %-18s %-8s %9.3f %9.3f  %-32s %3d  M%d" $island [dict get $fields kind] \
    [dict get $fields place_x] [dict get $fields place_y] $name [dict get $fields inputs] [dict get $tie_layers $name]]
}
puts $report ""
puts $report "Cells placed (um)"
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-36s %-24s %9.3f %9.3f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient]]
}
puts $report ""
puts $report "Nets routed"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
close $report
note "wrote $out_dir/spare_report.txt"

# Keep a failed layout apart from the flow's files
if {$route_violations > 0 || !$routed || $antenna_violations > 0 || $moved > 0 || $removed > 0 || $changed > 0
    || [llength $tie_over_top] > 0} {
  write_db $out_dir/6_1_fill-failed.odb
  error "spare stage failed: $route_violations router and $antenna_violations antenna violations, fully routed $routed,\
    $moved start cells moved, $changed resized, $removed removed, [llength $tie_over_top] tie nets above M$tie_top_layer"
}
write_db $out_dir/6_1_fill.odb
note "wrote $out_dir/6_1_fill.odb"
