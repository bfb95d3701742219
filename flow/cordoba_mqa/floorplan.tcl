# Top-level floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Find the slices and ring macros
set slices {}
set rings {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mqa_slice { dict set slices [$inst getName] $inst }
    fakeram7_256x256 { dict set rings [$inst getName] $inst }
  }
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $slices $name]} {
    error "floorplan: slice $name not found"
  }
}
if {[dict size $slices] != 4 || [dict size $rings] != 2} {
  error "floorplan: expected 4 slices and 2 ring macros, found [dict size $slices] and [dict size $rings]"
}

# Slice columns and rows
# The north row stands R0 and the south row MX, so that every slice's port edge faces the band.
# The east slices start on the 0.432 um grid, so that their M5 pins fall on the top's M5 tracks.
set slice_master [[dict get $slices u_slice0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set grid [expr {round($::env(MQA_SLICE_GRID) * $dbu)}]
set west_x [$core xMin]
set east_x [expr {$west_x + $slice_width + round($::env(MQA_CHANNEL) * $dbu)}]
set east_x [expr {(($east_x + $grid - 1) / $grid) * $grid}]
set south_y [$core yMin]
set north_y [expr {[$core yMax] - $slice_height}]
set band_low [expr {$south_y + $slice_height}]
set band_high $north_y
foreach {name x y orient} [list u_slice0 $west_x $north_y R0 u_slice1 $east_x $north_y R0 \
    u_slice2 $west_x $south_y MX u_slice3 $east_x $south_y MX] {
  set inst [dict get $slices $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
puts [format "floorplan: band from y %.3f to %.3f" [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]

# Ring macros in the east column
# They sit flush with the east core edge, one each side of the band, with their pin edge toward the band logic.
# Each moves away from the band by whole rows until its M4 pins lie on M4 tracks.
set ring_names [lsort [dict keys $rings]]
set ring_master [[dict get $rings [lindex $ring_names 0]] getMaster]
set ring_width [$ring_master getWidth]
set ring_height [$ring_master getHeight]
set ring_x [expr {[$core xMin] + (([$core xMax] - $ring_width - [$core xMin]) / $site_width) * $site_width}]
foreach term [$ring_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} break
}
set pin_box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set gap [expr {round($::env(MQA_RING_GAP) * $dbu)}]
foreach name $ring_names orient {R0 MX} direction {1 -1} {
  set inst [dict get $rings $name]
  if {$orient eq "R0"} {
    set y [expr {$band_high + $gap}]
    set offset $pin_center
  } else {
    set y [expr {$band_low - $gap - $ring_height}]
    set offset [expr {$ring_height - $pin_center}]
  }
  set rows [expr {($y - [$core yMin]) / double($row_height)}]
  set rows [expr {$direction > 0 ? int(ceil($rows)) : int(floor($rows))}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  while {($y + $offset - $m4_origin) % $m4_pitch != 0} {
    incr y [expr {$direction * $row_height}]
  }
  $inst setOrient $orient
  $inst setLocation $ring_x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name [expr {$ring_x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

# Keep cells out of the channels between slices
# The channels carry the north pins and the supply only. The tap step drops their rows, and the blockage keeps global
# placement out as well.
set channel_x1 [expr {($west_x + $slice_width) / double($dbu)}]
set channel_x2 [expr {$east_x / double($dbu)}]
foreach {y1 y2} [list $south_y $band_low $band_high [$core yMax]] {
  create_blockage -region [list $channel_x1 [expr {$y1 / double($dbu)}] $channel_x2 [expr {$y2 / double($dbu)}]]
}

# Reserve the chip's share of M7
# A fixed group of tracks in every period is blocked over the full height, in the same place in both outlines.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_origin [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_origin}]
set half_width [expr {[$m7 getWidth] / 2}]
set period $::env(MQA_M7_PERIOD_TRACKS)
set reserved $::env(MQA_M7_RESERVED_TRACKS)
set groups 0
for {set first 0} {$first < [llength $m7_tracks]} {incr first $period} {
  set last [expr {min($first + $reserved, [llength $m7_tracks]) - 1}]
  set x1 [expr {$m7_origin + $first * $m7_pitch - $half_width}]
  set x2 [expr {$m7_origin + $last * $m7_pitch + $half_width}]
  odb::dbObstruction_create $block $m7 [expr {max($x1, [$die xMin])}] [$die yMin] [expr {min($x2, [$die xMax])}] [$die yMax]
  incr groups
}
puts "floorplan: $groups M7 groups of $reserved tracks reserved in every $period"
