# Scan link trace

read_db $::env(DB)
set block [ord::get_db_block]

# Find the clock gate nearest a flop, or the port
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return none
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
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Walk back from each scan input over buffers to the flop before it
set links {within 0 across 0}
set buffers {within 0 across 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set count 0
  set source "NULL"
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set source $driver
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} break
    incr count
    set net [[$driver findITerm A] getNet]
  }
  if {$source eq "NULL"} continue
  set kind [expr {[gate_of $source] eq [gate_of $inst] ? "within" : "across"}]
  dict incr links $kind
  dict incr buffers $kind $count
}

# Count the hold buffers
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts "scan links within a gate group: [dict get $links within], with [dict get $buffers within] buffers"
puts "scan links across gate groups: [dict get $links across], with [dict get $buffers across] buffers"
puts "hold buffers: $hold"
