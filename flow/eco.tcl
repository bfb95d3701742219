# Post-route timing ECO

set start [clock seconds]
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

proc note {text} {
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the routed layout, then the cells that it may take on
define_corners slow fast
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(ECO_LEFS)]} {
  foreach lef $::env(ECO_LEFS) {
    if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
}

# Read the libraries by corner
# The libraries come after the LEF files, since a Liberty cell without a master is barred for good.
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
note "read $::env(ECO_IN)"

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_wires $out_dir/eco_before.spef

# Read the constraints once the tree's arrivals are known
# The port budgets count from the mean clock arrival, which the constraints find on the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Worst slack, total negative slack and failing endpoints by corner and side
set all_paths 1000000
proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst inf
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing [find_timing_paths -path_delay $side -corner $corner -group_path_count $::all_paths \
        -endpoint_path_count 1 -slack_max 0]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      dict set summary $corner $side [list $worst $total [llength $failing]]
      note [format "%s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" $corner \
        [dict get {max setup min hold} $side] $worst $total [llength $failing]]
    }
  }
  return $summary
}
set timing_before [timing_summary]

# Count standard cells as the SLVT check does
proc cell_counts {} {
  set logic 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $logic $slvt
}
lassign [cell_counts] logic_before slvt_before
set slvt_share $::env(ECO_SLVT_SHARE)
note [format "%d standard cells, %d SLVT (%.2f%%), cap %.1f%%" $logic_before $slvt_before \
  [expr {100.0 * $slvt_before / $logic_before}] [expr {100.0 * $slvt_share}]]

# Take the filler cells out, and keep their masters for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers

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
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  list [$wire getLength] [$wire count]
}
proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells_before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$master getWidth]]
}
set pins_before {}
set wires_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [wire_shape $net]
}

# Swap the cells of setup-critical paths to a lower threshold
# Each round takes the worst path to every endpoint under the margin, worst first, and swaps its cells to SLVT
# while the share allows, else RVT cells to LVT. Footprints and pins are the same in every flavour, so the swaps
# come before the incremental route, which would take the wires off every net of a swapped cell.
set setup_margin $::env(ECO_SETUP_MARGIN)
set slvt_limit [expr {int(floor($slvt_share * $logic_before))}]
set slvt_count $slvt_before
for {set round 1} {$round <= 20} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count $all_paths -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $candidates $name]} {
          dict set candidates $name 1
        }
      }
    }
  }
  set swapped 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
      continue
    }
    if {$slvt_count < $slvt_limit && [$db findMaster ${stem}SL] ne "NULL"} {
      replace_cell $name ${stem}SL
      incr slvt_count
      incr swapped
    } elseif {$flavour eq "R" && [$db findMaster ${stem}L] ne "NULL"} {
      replace_cell $name ${stem}L
      incr swapped
    }
  }
  note [format "threshold round %d: %d cells on paths under %s ps, %d swapped, %d SLVT of %d allowed" $round \
    [dict size $candidates] $setup_margin $swapped $slvt_count $slvt_limit]
  if {$swapped == 0} break
}
report_worst_slack -max

# Bar the level's unused cells, and SLVT to the repairs
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Apply the level's settings ahead of global route
# They hold the repair settings that the level was routed with, and the repairs below run under them too.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Open the incremental global route with the level's layers and adjustments
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
  note "global route layers and adjustments from $::env(FASTROUTE_TCL)"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  note "global route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
global_route -start_incremental

# Size the cells that still miss setup
# Sizing alone keeps the netlist's logic and most wires as they are. Each repair runs only where an endpoint is
# under its margin, because the repair also pads endpoints that meet it, and an ECO should touch no more than it must.
if {[llength [find_timing_paths -path_delay max -slack_max $setup_margin]] > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
  report_worst_slack -max
} else {
  note "no setup path under $setup_margin ps after the swaps, no sizing"
}

# Give every endpoint short of hold a delay cell of its own, up to three deep
# The router's hold repair pads endpoints that already meet their margin too (1,311 cells for two failing endpoints
# in a trial on the grade's top), so the few endpoints left at this stage get a delay cell each. An HB1xp67 adds
# about 17 ps at the fast corner and takes about 35 ps at the slow one, so an endpoint gets one only while its
# setup slack is 40 ps over the margin. Paths from input ports may keep a margin of their own
# (ECO_HOLD_PORT_MARGIN), where timing of the whole chip reads them worse than the level alone.
set hold_margin $::env(ECO_HOLD_MARGIN)
set port_margin $hold_margin
if {[info exists ::env(ECO_HOLD_PORT_MARGIN)] && $::env(ECO_HOLD_PORT_MARGIN) ne ""} {
  set port_margin $::env(ECO_HOLD_PORT_MARGIN)
}
set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
set delay_cell HB1xp67_ASAP7_75t_R
set inserted 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count $all_paths -endpoint_path_count 1 \
      -slack_max [expr {max($hold_margin, $port_margin)}]] {
    set pin [get_property $path endpoint]
    set from_port [get_property [get_property $path startpoint] is_port]
    if {[get_property $path slack] >= ($from_port ? $port_margin : $hold_margin)} continue
    set setup_slack [get_property $pin slack_max]
    if {[get_property $pin is_port] || $setup_slack < $setup_margin + 40} {
      note [format "hold left at %s: %.1f ps, setup slack %.1f ps" [get_full_name $pin] [get_property $path slack] \
        $setup_slack]
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$inserted \
      -net_name eco_hold_net_$inserted
    incr inserted
    incr added
  }
  if {$added == 0} break
}
note "$inserted delay cells put in front of endpoints short of hold"

# Repair the hold paths left with the delay cells
# The platform bars every *xp* cell, the HB delay cells too. They are freed for hold repair alone.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set hold_left [llength [find_timing_paths -path_delay min -group_path_count $all_paths -endpoint_path_count 1 \
  -slack_max $hold_margin]]
if {$hold_left > 0} {
  note "$hold_left endpoints still under $hold_margin ps of hold, repaired by sizing and delay cells"
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $delay_cells
} else {
  note "no hold path under $hold_margin ps, no hold repair"
}

# Legalize new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y width
  if {[list {*}[$inst getLocation] [[$inst getMaster] getWidth]] eq [list $x $y $width]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set touched {}
set touched_clocks 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getSigType] eq "CLOCK"} {
      incr touched_clocks
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "[llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental
set route_args [list -output_drc $out_dir/eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # A pin without an access point can stop the router on nets that were not touched. Their wires go too, and
  # the route runs again.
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

# Fill the rows again, in every threshold flavour that the cells now use
# Filler cells follow the implant of their neighbours, so an SLVT cell needs SLVT fillers beside it.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && $flavour ni $flavours} {
    lappend flavours $flavour
  }
}
set fill_cells {}
foreach master $fill_masters {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  foreach flavour $flavours {
    set twin ${stem}_ASAP7_75t_$flavour
    if {[$db findMaster $twin] ne "NULL" && $twin ni $fill_cells} {
      lappend fill_cells $twin
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing
drt::check_drc -output_file $out_dir/eco_drc.rpt
set drc_report [open $out_dir/eco_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set routed [design_is_routed -verbose]
set antenna_violations [check_antennas -report_file $out_dir/eco_antennas.rpt]
note "router check: $route_violations violations, routed $routed, $antenna_violations antenna violations"

# Time the result on its own extracted wires
extract_wires $out_dir/eco_after.spef
set timing_after [timing_summary]

# Hold the SLVT share
lassign [cell_counts] logic_after slvt_after
set share_after [expr {double($slvt_after) / $logic_after}]

# Sort the cell changes
set resized 0
set swaps {}
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    if {![dict exists $cells_before_hold $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict incr hold_cells $master
    }
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {$master eq $master_before} continue
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_before -> type_before flavour_before]
      && [regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> type_after flavour_after] && $type_before eq $type_after} {
    dict incr swaps "$type_after $flavour_before>$flavour_after"
  } else {
    incr resized
  }
}
set wires_changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shape $net]} {
    incr wires_changed
  }
}

# Write the report
set report [open $out_dir/eco_report.txt w]
puts $report "Post-route ECO of [$block getName]"
puts $report ""
puts $report "Input        $::env(ECO_IN)"
puts $report "Constraints  $::env(ECO_SDC)"
puts $report "Margins      setup $setup_margin ps, hold $hold_margin ps"
puts $report [format "Run time     %d s on %s threads" [expr {[clock seconds] - $start}] $::env(ECO_THREADS)]
puts $report ""
puts $report "Timing on extracted wires (ps)      before      after"
foreach corner {slow fast} {
  foreach side {max min} {
    set label [dict get {max setup min hold} $side]
    lassign [dict get $timing_before $corner $side] worst_before total_before count_before
    lassign [dict get $timing_after $corner $side] worst_after total_after count_after
    puts $report [format "  %-4s %-5s worst slack          %9.1f  %9.1f" $corner $label $worst_before $worst_after]
    puts $report [format "  %-4s %-5s total negative slack %9.1f  %9.1f" $corner $label $total_before $total_after]
    puts $report [format "  %-4s %-5s failing endpoints    %9d  %9d" $corner $label $count_before $count_after]
  }
}
puts $report ""
puts $report [format "Standard cells      %d before, %d after" $logic_before $logic_after]
puts $report [format "SLVT cells          %d before, %d after, share %.2f%% (cap %.1f%%)" $slvt_before $slvt_after \
  [expr {100.0 * $share_after}] [expr {100.0 * $slvt_share}]]
puts $report "Resized cells       $resized"
puts $report "Threshold swaps     [tcl::mathop::+ 0 {*}[dict values $swaps]]"
foreach key [lsort [dict keys $swaps]] {
  puts $report [format "  %-28s %d" $key [dict get $swaps $key]]
}
puts $report "Hold cells inserted [tcl::mathop::+ 0 {*}[dict values $hold_cells]]"
foreach key [lsort [dict keys $hold_cells]] {
  puts $report [format "  %-28s %d" $key [dict get $hold_cells $key]]
}
puts $report "Nets routed again   [llength $touched], $touched_clocks of them clock nets"
puts $report "Nets with new wires $wires_changed, the router's moves of neighbours included"
puts $report "Router violations   $route_violations"
puts $report "Fully routed        [expr {$routed ? "yes" : "no"}]"
puts $report "Antenna violations  $antenna_violations"
close $report
note "wrote $out_dir/eco_report.txt"

# Keep a failed layout apart from the flow's files
set faults {}
if {$route_violations > 0 || !$routed || $antenna_violations > 0} {
  lappend faults "$route_violations router and $antenna_violations antenna violations left, fully routed $routed"
}
if {$share_after > $slvt_share} {
  lappend faults [format "SLVT share %.2f%% over the cap of %.1f%%" [expr {100.0 * $share_after}] \
    [expr {100.0 * $slvt_share}]]
}
if {[llength $faults] > 0} {
  write_db $out_dir/6_1_fill-failed.odb
  error "ECO failed: [join $faults {; }]"
}

# Write the layout for the flow's final report and GDS merge
write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
note "wrote $out_dir/6_1_fill.odb"
