# Clock tree completion and repair

set block [ord::get_db_block]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a clock net reaches the clock port through buffers and inverters alone
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Collect the ungated leaf buffers of the register tree
set leaves {}
foreach net [$block getNets] {
  set driver "NULL"
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "NULL" && $flops > 0 && [ungated $net]} {
    lappend leaves [list $driver {*}[centre_of [$driver getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  error "the clock tree has no leaf buffer"
}

# Give each memory a buffer of its own at its clock pin, fed from the input of the nearest leaf
# Hung on the leaf itself, the memory pins and their wire made that leaf's registers up to 90 ps late.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memories [lsort -unique [lmap pin $::memory_clock_pins { lindex $pin 0 }]]
set index 0
foreach inst_name $memories {
  set inst [$block findInst $inst_name]
  set pins {}
  foreach pin $::memory_clock_pins {
    if {[lindex $pin 0] eq $inst_name} {
      lappend pins [lindex $pin 1]
    }
  }
  lassign [centre_of [[$inst findITerm [lindex $pins 0]] getBBox]] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf driver lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $memory_buffer "memory_clock_buffer_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  puts "cts: $inst_name ([join $pins {, }]) on memory_clock_$index from [$feed getName]"
  incr index
}
global_connect
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
source $::env(MQA_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
