# Placed slice checks

set results $::env(RESULTS_DIR)
set failures {}

# Load the placed slice at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the constraints cover every endpoint
puts "Checking constraints"
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp -nocase {unconstrained|unclocked|no clock|multiple clocks|loop} $setup_report]} {
  lappend failures "check_setup"
}
with_output_to_variable open_report { report_checks -unconstrained -format end -group_path_count 1000 }
if {[regexp {unconstrained} $open_report]} {
  puts $open_report
  lappend failures "unconstrained endpoints"
}

# Check the macros
puts "Checking macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  # Pins on M4 land on tracks only where the origin is a multiple of 0.048 um in y.
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    lappend failures "$name is off the M4 track grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "illegal placement"
}

# Check every supply pin is connected
puts "Checking supplies"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "grid of $net is not connected"
  }
}

# Check the scan chains
# A chain link may pass through buffers and inverters that repair added, so each link is followed through them.
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

puts "Checking scan chains"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
  set port "scan_out\[$chain\]"
  set next [chain_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {[llength $next] == 1 && [lindex $next 0] ne $port} {
    set last [lindex $next 0]
    incr length
    set next [chain_successors [[$last findITerm QN] getNet]]
  }
  if {[llength $next] != 1 || [lindex $next 0] ne $port} {
    lappend failures "scan chain $chain breaks after $length flops"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend failures "scan chain $chain ends on a synchronizer's first stage"
  }
  puts "  chain $chain: $length flops"
  incr stitched $length
}
if {$stitched != $scan_flops} {
  lappend failures "chains hold $stitched of $scan_flops scan flops"
}

# Report timing
puts "Reporting timing"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout}
report_design_area

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "PLACE CHECK FAIL"
  exit 1
}
puts "PLACE CHECK PASS"
