# Clock skew and insertion delay

proc fail {message} {
  puts "clock check: $message"
  puts "CLOCK CHECK FAIL"
  exit 1
}

# Check the settings
foreach name {LIB_FILES SDC_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)

# Read the layout
if {[info exists ::env(ODB_FILE)]} {
  puts "clock check: reading $::env(ODB_FILE)"
  if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail "cannot read $::env(ODB_FILE): $message"
  }
} elseif {[info exists ::env(DEF_FILE)] && [info exists ::env(LEF_FILES)]} {
  puts "clock check: reading $::env(DEF_FILE)"
  if {[catch {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
  } message]} {
    fail "cannot read the layout: $message"
  }
} else {
  fail "neither ODB_FILE nor DEF_FILE with LEF_FILES is set"
}

# Read the corner's timing views and the constraints
if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(SDC_FILE)
} message]} {
  fail "cannot read the timing views or $::env(SDC_FILE): $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$::env(SDC_FILE) defines no clock"
}

# Take parasitics from extraction once routed, else from placement
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    fail "cannot read $::env(SPEF_FILE): $message"
  }
  set_propagated_clock [all_clocks]
  puts "clock check: routed layout, propagated clocks, $corner corner"
} else {
  if {[info exists ::env(RC_FILE)]} {
    source $::env(RC_FILE)
  }
  estimate_parasitics -placement
  unset_propagated_clock [all_clocks]
  puts "clock check: no extracted parasitics, so clocks are ideal and the figures hold only the port driver and the clock gates, $corner corner"
}

# List the flops, macros aside
# A spare flop whose clock pin a tie-low cell drives has no clock by design, and is counted apart. Any other flop tied so fails.
set flops {}
set tied 0
set tied_other {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    if {[regexp {(^|/)spare_\w+_flop_\d+$} [get_full_name [$pin instance]]]} {
      incr tied
    } else {
      lappend tied_other [get_full_name [$pin instance]]
    }
    continue
  }
  dict set flops [get_full_name $pin] 1
}
if {$tied > 0} {
  puts "clock check: $tied spare flops with their clock tied low, left out"
}
if {[llength $tied_other] > 0} {
  fail "[llength $tied_other] flops have their clock tied low but are not spare flops, such as [lindex [lsort $tied_other] 0]"
}
if {[dict size $flops] == 0} {
  fail "the layout holds no flop"
}

# Report skew and insertion at the flops of each clock
report_clock_skew -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $flops [get_full_name $pin]]} continue
    dict unset flops [get_full_name $pin]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts "clock check: no flop is clocked by $name"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock %s %s: %d flops, late insertion min %.1f max %.1f mean %.1f ps, spread %.1f ps" \
    $name $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# Refuse flops that no clock reaches
if {[dict size $flops] > 0} {
  fail "[dict size $flops] flops have no clock, such as [lindex [dict keys $flops] 0]"
}

puts "CLOCK CHECK PASS"
