# Hold cells by class

read_db $::env(DB)
set block [ord::get_db_block]

# Tell whether a cell only passes its input on
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Follow a hold cell back over repeaters to the port or cell that launches its data
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {![is_repeater $driver]} {
      return cell
    }
    set inst $driver
  }
  error "repeater chain longer than 200 behind [$inst getName]"
}

# Follow a hold cell forward over repeaters to the pins that take its data
proc sinks_of {inst} {
  set kinds {}
  set front [list $inst]
  for {set depth 0} {$depth < 200 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach repeater $front {
      set net [[$repeater findITerm Y] getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        lappend kinds port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          lappend kinds memory
        } elseif {[is_repeater $load]} {
          lappend next $load
        } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend kinds scan
        } else {
          lappend kinds logic
        }
      }
    }
    set front $next
  }
  lsort -unique $kinds
}

# Sort every hold cell by what it feeds, then by where its data comes from
set classes {}
set masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set sinks [sinks_of $inst]
  if {"memory" in $sinks} {
    set class memory_input
  } elseif {"scan" in $sinks} {
    set class scan_link
  } elseif {"port" in $sinks} {
    set class output_port
  } elseif {[source_of $inst] eq "port"} {
    set class input_port
  } else {
    set class register_to_register
  }
  dict incr classes $class
  dict incr masters "$class [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]"
}

set total 0
foreach class {scan_link memory_input input_port output_port register_to_register} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  incr total $count
  set cells [lsort [lmap key [dict keys $masters "$class *"] { format "%s %d" [lindex $key 1] [dict get $masters $key] }]]
  puts [format "hold class %-22s %5d  %s" $class $count [join $cells ", "]]
}
puts "hold cells: $total of [llength [$block getInsts]] instances"
