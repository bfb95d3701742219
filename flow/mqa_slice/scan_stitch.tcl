# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_band [expr {round(2.16 * $dbu)}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a group of flops by rows of 2.16 um, in a snake, upwards or downwards
proc snake {flops upwards row_band} {
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $row_band}] [list $x $inst]
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set order [lreverse $order]
  }
  set result {}
  set eastwards 1
  foreach row $order {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastwards} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend result [lindex $item 1]
    }
    set eastwards [expr {!$eastwards}]
  }
  return $result
}

# Add a port buffer beside a point
proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a driver that a stitched port leaves without loads
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Find the clock port behind a flop, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the clock gate nearest a flop, or the port where no gate is on the way
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order a chain's flops gate group by gate group, each group in a snake
# Consecutive flops behind different clock gates see the skew between the gated branches, which costs hold
# buffers on the scan path, so a chain crosses from one group to the next only once.
proc order_by_gate {flops upwards row_band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set placed {}
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    lappend placed [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
  if {!$upwards} {
    set placed [lreverse $placed]
  }
  set result {}
  foreach group $placed {
    set result [concat $result [snake [lindex $group 2] $upwards $row_band]]
  }
  return $result
}

# Sort the scan flops by clock port
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source $inst]
    if {![dict exists $::env(MQA_SCAN_CHAINS) $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_by_clock $clock $inst
  }
}

# Start each chain at the edge that holds the scan pins
set die [$block getDieArea]
set first_pin [lindex [[$block findBTerm "scan_in\[[lindex $::env(MQA_SCAN_CHAINS) 1 0]\]"] getBPins] 0]
set pins_south [expr {[[lindex [$first_pin getBoxes] 0] yMin] < ([$die yMin] + [$die yMax]) / 2}]

# Order each chain by location alone, or gate group by gate group
set scan_order location
if {[info exists ::env(MQA_SCAN_ORDER)]} {
  set scan_order $::env(MQA_SCAN_ORDER)
}
if {$scan_order ni {location gate}} {
  error "MQA_SCAN_ORDER is '$scan_order', not location or gate"
}

dict for {clock chains} $::env(MQA_SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  set chain_count [llength $chains]
  set total [llength $flops]
  if {$total < 2 * $chain_count} {
    error "only $total scan flops on $clock for $chain_count chains"
  }

  # Split the flops into vertical strips of equal count, one a chain
  set by_x [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
  set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set strip [lrange $by_x $first $last]

    # Run away from the pins in the west half of the strip and back in the east half, so both ends are near them
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    if {$scan_order eq "gate"} {
      set order [concat [order_by_gate $west $pins_south $row_band] [order_by_gate $east [expr {!$pins_south}] $row_band]]
    } else {
      set order [concat [snake $west $pins_south $row_band] [snake $east [expr {!$pins_south}] $row_band]]
    }

    # Never end a chain on a synchronizer's first stage, since its capture is not settled at the shift edge
    if {[string match *first_stage* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # Link scan_in through a buffer to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $in_net
    }
    set head_net [odb::dbNet_create $block "scan_head_$chain"]
    lassign [centre [lindex $order 0]] x y
    add_buffer "scan_in_buffer_$chain" $port_buffer $in_net $head_net $x $y
    set previous $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Link the last flop through a buffer to scan_out
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dangling $old_net
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    $out_port connect $tail_net
    lassign [centre [lindex $order end]] x y
    add_buffer "scan_out_buffer_$chain" $port_buffer $previous $tail_net $x $y

    puts "Scan chain $chain on $clock, by $scan_order: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

# Tie the new buffers to the supplies
global_connect
