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
set memory_buffers {}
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
  lappend memory_buffers [list $inst_name $buffer $feed]
  incr index
}
global_connect
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
source $::env(MQA_SDC_FILE)
estimate_parasitics -placement

# Tell the worst slack over a memory's input pins
proc memory_input_slack {inst_name side} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Tell the worst hold slack of the paths that a memory launches
proc memory_output_hold {inst_name} {
  set paths [find_timing_paths -from [get_cells $inst_name] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

# Clock each memory ahead of the registers that launch its inputs, one tree level at a time
# A memory takes 50 ps of hold at every corner, which its launching registers, clocked with it, give only through
# delay cells. Each level up the tree clocks it one buffer earlier. The first level whose input hold slack reaches
# the repair margin is kept, unless the inputs' setup slack would fall below its margin or the hold slack of the
# memory's read paths below the hold margin, since an early memory launches its read data early too. A level
# higher hangs the memory on a net that clocks hundreds of registers, whose skew then cost more hold buffers than
# the memory saved.
set hold_target $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
foreach memory $memory_buffers {
  lassign $memory inst_name buffer feed
  set feeds [list $feed]
  set choice 0
  while 1 {
    set level [expr {[llength $feeds] - 1}]
    set hold [memory_input_slack $inst_name min]
    set setup [memory_input_slack $inst_name max]
    set read_hold [memory_output_hold $inst_name]
    puts [format "cts: %s level %d from %s, input hold %.1f ps, input setup %.1f ps, read hold %.1f ps" $inst_name \
      $level [[lindex $feeds end] getName] $hold $setup $read_hold]
    if {$level > 0 && ($setup < $setup_margin || $read_hold < $hold_target)} {
      break
    }
    set choice $level
    if {$hold >= $hold_target} {
      break
    }
    set driver "NULL"
    foreach iterm [[lindex $feeds end] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend feeds [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $feeds end]
    estimate_parasitics -placement
  }
  if {$choice != [llength $feeds] - 1} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $feeds $choice]
    estimate_parasitics -placement
  }
  puts "cts: $inst_name clocked from [[lindex $feeds $choice] getName], $choice levels above its leaf"
}
report_clock_latency -include_internal_latency

# Repair setup, then hold with the HB delay cells
# The platform bars every *xp* cell, the HB delay cells too. They are freed for hold repair alone, so that no
# logic or port buffer becomes a delay cell.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
