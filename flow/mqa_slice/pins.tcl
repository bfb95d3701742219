# Slice pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu)}]

# Pins stand on every fourth M5 track, 0.192 um apart, and reach 0.3 um into the slice.
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {4 * $track_pitch}]
set pin_size {0.024 0.3}
set pin_y [expr {$south + 0.15}]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_row {names first_x step pin_y pin_size} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size $pin_size
    set x [expr {$x + $step}]
  }
  return $x
}

proc track_x {x track_offset track_pitch} {
  expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# West end: entry, notice, events, overload, configuration, reset
set west_pins [concat \
  entry_valid [bus_bits entry_data 160] entry_ready \
  notice_valid [bus_bits notice_data 64] \
  event_accept event_coalesce event_reject_throttle event_reject_full event_shed \
  [bus_bits overload_level 2] \
  cfg_valid cfg_write [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32] cfg_rvalid [bus_bits cfg_rdata 32] \
  rst_n]
set west_end [place_row $west_pins [track_x [expr {$die_left + 2.0}] $track_offset $track_pitch] $pin_pitch $pin_y $pin_size]

# Middle: clock and scan
# The clock pin sits at the centre of the edge, under the clock root in the band.
set middle [track_x [expr {($die_left + $die_right) / 2}] $track_offset $track_pitch]
place_pin -pin_name clk -layer M5 -location [list $middle $pin_y] -pin_size $pin_size
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_row $scan_pins [expr {$middle + 4 * $pin_pitch}] $pin_pitch $pin_y $pin_size

# East end: dispatch, last bit nearest the corner
set disp_pins [concat disp_credit disp_valid [bus_bits disp_data 172]]
set east_first [track_x [expr {$die_right - 2.0 - ([llength $disp_pins] - 1) * $pin_pitch}] $track_offset $track_pitch]
place_row $disp_pins $east_first $pin_pitch $pin_y $pin_size

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left unplaced: $unplaced"
}
puts "Placed [llength [$block getBTerms]] slice pins, west group ends at [format %.2f $west_end] um"
