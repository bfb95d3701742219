# Engineering change 1: crossed-quote reject

set start [clock seconds]
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

proc note {text} {
  puts [format "eco1: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the released routed layout
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
note "read $::env(ECO_IN)"

# Find an instance or net that must exist
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start layout"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Find the three registers that the change gates
set reject_flop [find_inst {u_throttle.out_reject$_DFF_P_}]
set kind_flop [find_inst {u_notice.reject_data[0]$_DFF_P_}]
set event_flop [find_inst {event_reject_throttle$_SDFF_PP0_}]
set flop_master [$reject_flop getMaster]
note "registers: [$reject_flop getName], [$kind_flop getName], [$event_flop getName] ([$flop_master getName])"

# Record cells, pins and wires ahead of the edits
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
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Open the incremental global route with the level's layers and adjustments
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
}
global_route -start_incremental

# Read the compare cone from the synthesis of the patched RTL
# The netlist holds one module of plain cell instances, each with named pin connections.
set cone_file [open $::env(ECO_CONE)]
set cone_text [read $cone_file]
close $cone_file
set cone_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $cone_text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
    dict set connections $pin $net
  }
  lappend cone_cells [list $master $name $connections]
}
if {[llength $cone_cells] == 0} {
  error "no cells read from $::env(ECO_CONE)"
}
note "[llength $cone_cells] cells in the compare cone from $::env(ECO_CONE)"

# Map the cone's ports to the layout's nets
# The throttle's output register copies its input word, so the data pin of each bit's flop carries that bit of
# the entry. The window reject is what the reject flop takes today.
set window_reject [pin_net $reject_flop D]
proc entry_net {bit} {
  set flop [find_inst "u_throttle.out_data\[$bit\]\$_DFF_P_"]
  return [pin_net $flop D]
}

# Make the new nets
set added_cells {}
set added_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  lappend ::added_nets $name
  return $net
}
set reject_next [new_net eco1_reject_next]
set crossed_next [new_net eco1_crossed_next]
set crossed_n [new_net eco1_crossed_n]
set cone_nets [dict create window_reject $window_reject reject $reject_next crossed_only $crossed_next]

# Add the cone's cells and connect them
proc cone_net {name} {
  if {[dict exists $::cone_nets $name]} {
    return [dict get $::cone_nets $name]
  }
  if {[regexp {^entry\[(\d+)\]$} $name -> bit]} {
    set net [entry_net $bit]
  } elseif {[regexp {^_(\d+)_$} $name -> number]} {
    set net [new_net eco1_cone_$number]
  } else {
    error "the cone names a net $name that the change does not know"
  }
  dict set ::cone_nets $name $net
  return $net
}
proc add_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  lappend ::added_cells $name
  return $inst
}
foreach cell $cone_cells {
  lassign $cell master name connections
  set inst [add_cell $master eco1_cone[string map {_ ""} $name]]
  dict for {pin net_name} $connections {
    [$inst findITerm $pin] connect [cone_net $net_name]
  }
}

# Feed the reject flop from the cone
[$reject_flop findITerm D] disconnect
[$reject_flop findITerm D] connect $reject_next

# Add the flop that holds a crossed entry that no window reject covers
# It takes the reject flop's gated clock and scan enable, and follows the reject flop in its scan chain.
set crossed_flop [add_cell [$flop_master getName] {u_throttle.out_crossed$_DFF_P_}]
foreach pin {CLK SE} {
  [$crossed_flop findITerm $pin] connect [pin_net $reject_flop $pin]
}
[$crossed_flop findITerm D] connect $crossed_next
[$crossed_flop findITerm QN] connect $crossed_n

# Find the scan input that the reject flop feeds, over buffers and inverter pairs, or the scan output port
# Repair may have put buffers or inverters on the flop's output, which feeds the chain and the slot store alike, so
# the search goes breadth first through every buffer and inverter on the way.
proc chain_successor {net} {
  set front [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list ITERM $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list BTERM $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
            && [$inst getName] ni $seen} {
          lappend seen [$inst getName]
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_front [$output getNet]
          }
        }
      }
    }
    set front $next_front
  }
  error "no scan input or scan output found after the reject flop"
}
lassign [chain_successor [pin_net $reject_flop QN]] kind successor
if {$kind eq "ITERM"} {
  set link [$successor getNet]
  [$crossed_flop findITerm SI] connect $link
  $successor disconnect
  $successor connect $crossed_n
  note "scan: [$reject_flop getName] -> [$crossed_flop getName] -> [[$successor getInst] getName]"
} else {
  error "the reject flop ends its chain at [$successor getName]; the change expects a flop after it"
}

# Gate the held reject kind's bit 0 and the throttle event with the new flop's inverted output
foreach {flop label} [list $kind_flop kind $event_flop event] {
  set old [pin_net $flop D]
  set gated [new_net eco1_${label}_gated]
  set gate [add_cell AND2x2_ASAP7_75t_R eco1_${label}_gate]
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $crossed_n
  [$gate findITerm Y] connect $gated
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $gated
}
note "[llength $added_cells] cells and [llength $added_nets] nets added"

# Place each new cell at the centre of the start cells it connects to, then legalize around them
# Cells that reach only new cells take the centre of those, in a few passes.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set anchor [cell_centre $reject_flop]
set places {}
foreach name $added_cells {
  dict set places $name $anchor
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $added_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[dict exists $places $other_name]} {
          lassign [dict get $places $other_name] x y
        } else {
          lassign [cell_centre $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach name $added_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells with every other cell locked
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# Route again every net whose pins changed or moved since a snapshot, and close the incremental global route
set touched {}
set touched_clocks 0
proc route_changed {snapshot} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend changed $name
      if {$name ni $::touched} {
        lappend ::touched $name
        if {[$net getSigType] eq "CLOCK"} {
          incr ::touched_clocks
        }
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  note "[llength $changed] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::out_dir/eco1_route_drc.rpt -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # A pin without an access point can stop the router on nets that were not touched. Their wires go too, and
    # the route runs again.
    note "detailed route stopped: $message"
    set stuck {}
    foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
      set net [$::block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin_name]} {
        set inst [$::block findInst $inst_name]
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
    foreach name $stuck {
      if {$name ni $::touched} {
        lappend ::touched $name
      }
    }
    detailed_route {*}$route_args
  }
}
route_changed $pins_before

# Time the slow corner on the extracted wires
# The slice's constraints set no transition limit, so the limit is the library's.
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::out_dir/eco1_extracted.spef
  read_spef $::out_dir/eco1_extracted.spef
}
extract_wires

# Find the entry bits whose slew the cone's load and wire take near the limit
# Many entry bits come from the weakest inverter, which drove a short net before the change. The check holds the
# slew a tenth under the library's limit of 320 ps, since the router's own timer and sign-off differ by a few
# picoseconds.
set slew_limit 288
set_max_transition $slew_limit [current_design]
proc slow_entry_nets {} {
  report_check_types -max_slew -violators > $::out_dir/eco1_slew.rpt
  set report [open $::out_dir/eco1_slew.rpt]
  set over {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)/(\w+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> inst_name pin_name slew]} {
      set iterm [[$::block findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] ni $over} {
        lappend over [$net getName]
      }
    }
  }
  close $report
  set slow {}
  dict for {name net} $::cone_nets {
    if {[regexp {^entry\[} $name] && [$net getName] in $over} {
      lappend slow $net
    }
  }
  return $slow
}

# Buffer the cone's pins of each such bit, next to the bit's driver
# The driver then sees one buffer input beside it, as it saw a short net before the change.
set slew_buffers 0
set slow [slow_entry_nets]
note "[llength $slow] entry bits over $slew_limit ps of slew after the first route"
if {[llength $slow] > 0} {
  set snapshot {}
  foreach net [signal_nets] {
    dict set snapshot [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  foreach net $slow {
    set loads {}
    set driver "NULL"
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {$inst_name in $added_cells} {
        lappend loads [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
      }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name eco1_slew_buffer_$slew_buffers \
      -net_name eco1_slew_net_$slew_buffers
    # The command may number the names that it is given, so the buffer is found as the loads' new driver.
    set load_net [[[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] findITerm \
      [get_property [lindex $loads 0] lib_pin_name]] getNet]
    set buffer "NULL"
    foreach iterm [$load_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
      error "no buffer found in front of the cone's pins of [$net getName]"
    }
    lappend added_cells [$buffer getName]
    lappend added_nets [$load_net getName]
    $buffer setLocation {*}[cell_centre $driver]
    $buffer setPlacementStatus PLACED
    note "buffered [llength $loads] cone pins of [$net getName] beside [$driver getName]"
    incr slew_buffers
  }
  global_connect
  legalize_new
  route_changed $snapshot
  extract_wires
  set slow [slow_entry_nets]
  note "[llength $slow] entry bits over $slew_limit ps of slew after buffering"
}

# Fill the rows again
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check the routing
drt::check_drc -output_file $out_dir/eco1_drc.rpt
set drc_report [open $out_dir/eco1_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set routed [design_is_routed -verbose]
set antenna_violations [check_antennas -report_file $out_dir/eco1_antennas.rpt]
note "router check: $route_violations violations, routed $routed, $antenna_violations antenna violations"

# Count what moved among the start cells
set moved 0
set removed 0
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [lrange [dict get $cells_before $name] 1 2]} {
    incr moved
  }
}

# Write the report
set report [open $out_dir/eco1_report.txt w]
puts $report "Engineering change 1 on [$block getName]"
puts $report ""
puts $report "Input        $::env(ECO_IN)"
puts $report "Cone         $::env(ECO_CONE)"
puts $report [format "Run time     %d s on %s threads" [expr {[clock seconds] - $start}] $::env(ECO_THREADS)]
puts $report ""
puts $report "Cells added         [llength $added_cells]"
set masters {}
foreach name $added_cells {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
foreach key [lsort [dict keys $masters]] {
  puts $report [format "  %-28s %d" $key [dict get $masters $key]]
}
puts $report "Nets added          [llength $added_nets]"
puts $report "Slew buffers        $slew_buffers, entry bits still over $slew_limit ps: [llength $slow]"
puts $report "Start cells moved   $moved"
puts $report "Start cells removed $removed (filler cells removed ahead of the edit and placed again: $fillers_removed)"
puts $report "Nets routed again   [llength $touched], $touched_clocks of them clock nets"
puts $report "Router violations   $route_violations"
puts $report "Fully routed        [expr {$routed ? "yes" : "no"}]"
puts $report "Antenna violations  $antenna_violations"
puts $report ""
puts $report "Connections changed"
puts $report "  [$reject_flop getName]/D: [$window_reject getName] -> eco1_reject_next"
puts $report "  [$kind_flop getName]/D: -> eco1_kind_gated"
puts $report "  [$event_flop getName]/D: -> eco1_event_gated"
puts $report "  [$crossed_flop getName]: CLK [[pin_net $crossed_flop CLK] getName], SE [[pin_net $crossed_flop SE] getName],\
  SI [[pin_net $crossed_flop SI] getName], QN eco1_crossed_n"
puts $report ""
puts $report "Cells added, with their places (um)"
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-36s %-26s %9.3f %9.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}
close $report
note "wrote $out_dir/eco1_report.txt"

# Keep a failed layout apart from the flow's files
if {$route_violations > 0 || !$routed || $antenna_violations > 0 || $moved > 0 || $removed > 0 || [llength $slow] > 0} {
  write_db $out_dir/6_final-failed.odb
  error "change failed: $route_violations router and $antenna_violations antenna violations, fully routed $routed,\
    $moved start cells moved, $removed removed, [llength $slow] entry bits over the slew margin"
}
write_db $out_dir/6_final.odb
note "wrote $out_dir/6_final.odb"
