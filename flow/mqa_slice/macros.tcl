# Slice macro placement

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro origins sit on multiples of 2.16 um in y, where rows and M4 tracks meet, so that every pin lands on a track.
proc snap {x y} {
  list [expr {round($x / 0.054) * 0.054}] [expr {floor($y / 2.16) * 2.16}]
}

set banks [instances_of fakeram_256x128]
set queues [instances_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $queues] != 4} {
  error "expected 4 banks and 4 queues, found [llength $banks] and [llength $queues]"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Banks against the north edge, in two mirrored pairs
# The left bank of each pair is flipped, so both face the mux column between them with their pins.
set bank_width 16.72
set bank_height 84.0
set column 16.2
set bank_y [expr {$core_top - $bank_height}]
set pair_width [expr {2 * $bank_width + $column}]
# The pairs stand back to back with a channel of two halos. Their back edges carry M4 supply pins, which broke
# M4 spacing at the next macro's obstruction when the pairs stood 0.02 um apart.
set pair_gap [expr {2 * 1.08}]
set pair_x [list 24.0 [expr {24.0 + $pair_width + $pair_gap}]]
foreach {left right} $banks first $pair_x {
  place_macro -macro_name $left -location [snap $first $bank_y] -orientation MY
  set second [expr {$first + $bank_width + $column}]
  place_macro -macro_name $right -location [snap $second $bank_y] -orientation R0
}

# Queues near the dispatch pins, in two stacked mirrored pairs
set queue_width 8.36
set queue_height 33.6
set queue_column 16.2
set queue_x [expr {$core_right - 5.4 - 2 * $queue_width - $queue_column}]
set queue_y {12.96 51.84}
foreach {left right} $queues y $queue_y {
  place_macro -macro_name $left -location [snap $queue_x $y] -orientation MY
  set second [expr {$queue_x + $queue_width + $queue_column}]
  place_macro -macro_name $right -location [snap $second $y] -orientation R0
}

foreach name [concat $banks $queues] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-48s %s %.2f %.2f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
