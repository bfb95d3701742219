# SLVT share of standard cells

proc fail {message} {
  puts "SLVT check: $message"
  puts "SLVT CHECK FAIL"
  exit 1
}

# Read the layout
if {[info exists ::env(ODB_FILE)]} {
  puts "SLVT check: reading $::env(ODB_FILE)"
  if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail "cannot read $::env(ODB_FILE): $message"
  }
} elseif {[info exists ::env(DEF_FILE)] && [info exists ::env(LEF_FILES)]} {
  puts "SLVT check: reading $::env(DEF_FILE)"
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "the layout holds no block"
}

# Count cells by threshold flavour
set counts [dict create SL 0 L 0 R 0 physical 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
if {[dict get $counts other] > 0} {
  fail "[dict get $counts other] standard cells have no threshold flavour in their name"
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  fail "the layout holds no standard cell"
}

# Judge the share
set limit 32.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT check: %d logic cells, SLVT %d, LVT %d, RVT %d; %d tap, fill and decap cells left out" \
  $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts physical]]
puts [format "SLVT check: SLVT share %.2f%% (limit %.1f%%)" $share $limit]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is over %.1f%%" $share $limit]
}
puts "SLVT CHECK PASS"
