# Top clock tree completion and repair

set block [ord::get_db_block]
set core_clock [$block findBTerm clk]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a net reaches the core clock port through buffers and inverters alone
proc reaches_core_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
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

# Collect the ungated leaf buffers of the core register tree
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
  if {$driver ne "NULL" && $flops > 0 && [regexp {^BUF} [[$driver getMaster] getName]] && [reaches_core_clock $net]} {
    lappend leaves [list $driver {*}[centre_of [$driver getBBox]]]
  }
}
puts "cts: [llength $leaves] ungated leaf buffers on the core clock"
if {[llength $leaves] == 0} {
  error "the core clock tree has no leaf buffer"
}

# Give each ring macro a buffer of its own at its clock pin, fed from the input of the nearest leaf
# The ring then takes its clock with the registers beside it, not one leaf later.
set ring_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
set ring_buffers {}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "ring_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $ring_buffer "ring_clock_buffer_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  lappend ring_buffers [list $inst_name $buffer $feed]
  puts [format "cts: %s/%s on ring_clock_%d from %s, %.1f um away" $inst_name $pin_name $index [$feed getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
source $::env(MQA_SDC_FILE)
estimate_parasitics -placement

# Clock each ring macro ahead of the egress registers that write it, one tree level at a time, where asked
# The ring takes 50 ps of hold at its pins, and clocked level with the egress registers it got its margin only
# through hold cells, which also sat on the egress outputs' setup paths where the word fans out to both. Each level
# up the tree clocks it one buffer earlier. The first level whose input hold slack reaches the repair margin is
# kept, unless the inputs' setup slack would fall below its margin or the hold slack of the ring's read paths
# below the hold margin.
proc ring_input_slack {inst_name side} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ring_output_hold {inst_name} {
  set paths [find_timing_paths -from [get_cells $inst_name] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

if {[info exists ::env(MQA_RING_CLOCK_CLIMB)] && $::env(MQA_RING_CLOCK_CLIMB)} {
  set hold_target $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  foreach ring $ring_buffers {
    lassign $ring inst_name buffer feed
    set feeds [list $feed]
    set choice 0
    while 1 {
      set level [expr {[llength $feeds] - 1}]
      set hold [ring_input_slack $inst_name min]
      set setup [ring_input_slack $inst_name max]
      set read_hold [ring_output_hold $inst_name]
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
}
report_clock_latency -include_internal_latency

# Repair setup, then hold with the HB delay cells
# The platform bars every *xp* cell, the HB delay cells too. They are freed for hold repair alone, where each entry
# input needs about 50 ps at the fast corner (four BUFx2 a bit), so that no port or logic buffer becomes a delay cell.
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
report_tns
