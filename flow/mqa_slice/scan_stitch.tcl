# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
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

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops to stitch"
}

# Split the flops into vertical strips of equal count, one a chain
set by_x [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]

  # Run up the west half of the strip and down the east half, so both ends are near the south edge
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1 $row_band] [snake [lrange $strip $half end] 0 $row_band]]

  # Never end a chain on a synchronizer's first stage, since its capture is not settled at the shift edge
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Link scan_in through a buffer to the first flop
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Tie the new buffers to the supplies
global_connect
