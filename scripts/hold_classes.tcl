# Hold cells by class

read_db $::env(DB)
set block [ord::get_db_block]

# Tell whether a cell only passes its input on
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_partition {inst} {
  expr {[[$inst getMaster] getName] eq "mqa_slice"}
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a hold cell back over repeaters to the port or cell that launches its data
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {none NULL}
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none NULL}
    }
    set inst [$driver getInst]
    if {[is_partition $inst]} {
      return [list slice $net]
    }
    if {![is_repeater $inst]} {
      return [list cell $net]
    }
  }
  error "repeater chain longer than 200 behind [$inst getName]"
}

# Follow a hold cell forward over repeaters to the pins that take its data
proc sinks_of {inst} {
  set kinds {}
  set loads {}
  set front [list $inst]
  for {set depth 0} {$depth < 200 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach repeater $front {
      set net [[$repeater findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend kinds port
        lappend loads [list port $bterm]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_partition $load]} {
          lappend kinds [expr {[string match scan_in* $pin] ? "slice_scan" : "slice"}]
          lappend loads [list pin $iterm]
        } elseif {[$master isBlock]} {
          lappend kinds memory
          lappend loads [list pin $iterm]
        } elseif {[is_repeater $load]} {
          lappend next $load
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          lappend kinds scan
          lappend loads [list pin $iterm]
        } else {
          lappend kinds logic
          lappend loads [list pin $iterm]
        }
      }
    }
    set front $next
  }
  list [lsort -unique $kinds] $loads
}

# Name groups by the instance path down to its first unit, without indices
proc bus_of {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {}
}

proc group_of {inst} {
  set name [bus_of [$inst getName]]
  if {[regexp {^(([^.]+\.)*?u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc port_name {bterm} {
  return "[string tolower [$bterm getIoType]] [bus_of [$bterm getName]]"
}

# Name what launches a net, back through logic to registers, memories, slices or ports
# Stop after 400 nets, since a search that reaches a reset or scan enable tree would take the whole design.
proc launch_of {net} {
  set found {}
  set front [list $net]
  set seen [dict create $net 1]
  for {set depth 0} {$depth < 12 && [llength $front] > 0 && [dict size $seen] < 400} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        lappend found [port_name $bterm]
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_partition $inst]} {
        lappend found "slice [bus_of [[$driver getMTerm] getName]]"
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found "[group_of $inst] memory"
      } elseif {[is_register $inst]} {
        lappend found [group_of $inst]
      } else {
        foreach input [$inst getITerms] {
          set fanin [$input getNet]
          if {[$input isOutputSignal] || $fanin eq "NULL"} continue
          if {[$fanin getSigType] in {POWER GROUND}} continue
          if {![dict exists $seen $fanin]} {
            dict set seen $fanin 1
            lappend next $fanin
          }
        }
      }
    }
    set front $next
  }
  lsort -unique $found
}

# Name what captures a load, forward through logic to registers, memories, slices or ports
proc capture_of {kind load} {
  if {$kind eq "port"} {
    return [list [port_name $load]]
  }
  set found {}
  set front [list $load]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $front] > 0 && [dict size $seen] < 400} {incr depth} {
    set next {}
    foreach iterm $front {
      set inst [$iterm getInst]
      set pin [bus_of [[$iterm getMTerm] getName]]
      if {[is_partition $inst]} {
        lappend found "slice $pin"
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend found "[group_of $inst] memory $pin"
        continue
      }
      if {[is_register $inst]} {
        lappend found [group_of $inst]
        continue
      }
      foreach output [$inst getITerms] {
        set fanout [$output getNet]
        if {![$output isOutputSignal] || $fanout eq "NULL" || [dict exists $seen $fanout]} continue
        dict set seen $fanout 1
        foreach bterm [$fanout getBTerms] {
          lappend found [port_name $bterm]
        }
        foreach iterm [$fanout getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend next $iterm
          }
        }
      }
    }
    set front $next
  }
  lsort -unique $found
}

# Join a few group names, or count them
proc label_of {names} {
  if {[llength $names] == 0} {
    return nothing
  }
  if {[llength $names] > 3} {
    return "[llength $names] groups"
  }
  join $names ", "
}

# Sort every hold cell by what it feeds, then by where its data comes from
set partitions 0
foreach inst [$block getInsts] {
  if {[is_partition $inst]} {
    incr partitions
  }
}
set classes {}
set masters {}
set groups {}
# Take the router's hold cells and the post-route ECO's delay cells
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold_)} [$inst getName]]} continue
  lassign [sinks_of $inst] sinks loads
  lassign [source_of $inst] source source_net

  # Class a top cell that feeds logic by the ends behind it
  # The top's egress word reaches the ring memory and the egress port through inverter pairs, so the hold cells
  # before them belong to those ends and not to the registers.
  if {$partitions > 0} {
    set capture [lsort -unique [concat {*}[lmap load $loads { capture_of {*}$load }]]]
    if {$sinks eq "logic"} {
      foreach name $capture {
        switch -glob -- $name {
          "* memory *" { lappend sinks memory }
          "slice scan_in" { lappend sinks slice_scan }
          "slice *" { lappend sinks slice }
          "output *" { lappend sinks port }
        }
      }
    }
  }

  if {"memory" in $sinks} {
    set class memory_input
  } elseif {"scan" in $sinks} {
    set class scan_link
  } elseif {"slice_scan" in $sinks} {
    set class slice_scan_input
  } elseif {"slice" in $sinks} {
    set class slice_input
  } elseif {"port" in $sinks} {
    set class output_port
  } elseif {$source eq "port"} {
    set class input_port
  } elseif {$source eq "slice"} {
    set class slice_output
  } else {
    set class register_to_register
  }
  dict incr classes $class
  dict incr masters "$class [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]"

  # Name the launch and capture groups on the top alone
  if {$partitions == 0} continue
  set launch [expr {$source_net eq "NULL" ? {} : [launch_of $source_net]}]
  dict incr groups [list $class "[label_of $launch] to [label_of $capture]"]
}

# Report the classes, the top's with its slice boundary
set order {scan_link memory_input input_port output_port register_to_register}
if {$partitions > 0} {
  set order {slice_input slice_scan_input memory_input scan_link slice_output input_port output_port \
    register_to_register}
}
set total 0
foreach class $order {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  incr total $count
  set cells [lsort [lmap key [dict keys $masters "$class *"] { format "%s %d" [lindex $key 1] [dict get $masters $key] }]]
  puts [format "hold class %-22s %5d  %s" $class $count [join $cells ", "]]
}
if {$total != [tcl::mathop::+ 0 {*}[dict values $classes]]} {
  error "hold classes [dict keys $classes] are not all reported"
}

# Report the largest launch and capture groups of each class on the top
foreach class [expr {$partitions > 0 ? $order : {}}] {
  set rows {}
  dict for {key count} $groups {
    if {[lindex $key 0] eq $class} {
      lappend rows [list $count [lindex $key 1]]
    }
  }
  set rows [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]]
  foreach row [lrange $rows 0 4] {
    puts [format "hold group %-22s %5d  %s" $class {*}$row]
  }
  set other [tcl::mathop::+ 0 {*}[lmap row [lrange $rows 5 end] { lindex $row 0 }]]
  if {$other > 0} {
    puts [format "hold group %-22s %5d  %d other groups" $class $other [expr {[llength $rows] - 5}]]
  }
}
puts "hold cells: $total of [llength [$block getInsts]] instances"
