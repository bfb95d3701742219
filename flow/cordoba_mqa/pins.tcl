# Top-level pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Snap a coordinate to the nearest track of a layer
proc nearest_track {layer axis target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($target * $dbu - $origin) / double($pitch))}]
  return [expr {($origin + $index * $pitch) / double($dbu)}]
}

# Spread ports evenly between two coordinates, first port at the high end
proc spread_pins {ports layers axis edge low high} {
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  set last {}
  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      error "pin placement: no port $port"
    }
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [nearest_track $layer $axis [expr {$high - ($i + 0.5) * $step}]]
    if {[dict exists $last $layer] && [dict get $last $layer] == $along} {
      error "pin placement: $port shares a $layer track with the pin before it"
    }
    dict set last $layer $along
    set location [expr {$axis eq "y" ? [list $edge $along] : [list $along $edge]}]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# Expand a bus into its bits, lowest first
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Common band of both outlines
lassign $::env(MQA_PIN_BAND) band_low band_high
set pin_low [expr {$band_low + $::env(MQA_PIN_INSET)}]
set pin_high [expr {$band_high - $::env(MQA_PIN_INSET)}]

# West edge: the four member ports, port 0 northmost
set west {}
for {set port 0} {$port < 4} {incr port} {
  lappend west entry${port}_valid {*}[bus entry${port}_data 160] entry${port}_ready
  lappend west notice${port}_valid {*}[bus notice${port}_data 64]
}
puts "pins: [llength $west] on the west edge, y $pin_low to $pin_high"
spread_pins $west {M4 M6} y 0.0 $pin_low $pin_high

# East edge: egress, then credit and replay
set east [list egress_valid {*}[bus egress_data 256] egress_link_up credit_return replay_request {*}[bus replay_start 16]]
puts "pins: [llength $east] on the east edge, y $pin_low to $pin_high"
spread_pins $east {M4 M6} y $die_width $pin_low $pin_high

# North edge: inside the channel between the north slices
set slice_width [[[ord::get_db] findMaster mqa_slice] getWidth]
set grid [expr {round($::env(MQA_SLICE_GRID) * $dbu)}]
set channel_low [expr {[$core xMin] + $slice_width}]
set channel_high [expr {$channel_low + round($::env(MQA_CHANNEL) * $dbu)}]
set channel_high [expr {(($channel_high + $grid - 1) / $grid) * $grid / double($dbu)}]
set channel_low [expr {$channel_low / double($dbu)}]
set north [list scan_en scan_mode {*}[bus scan_in 20]]
lappend north ahb_hsel {*}[bus ahb_haddr 12] {*}[bus ahb_htrans 2] ahb_hwrite {*}[bus ahb_hsize 3]
lappend north {*}[bus ahb_hburst 3] {*}[bus ahb_hprot 4] {*}[bus ahb_hwdata 32] ahb_hready
lappend north hclk hresetn clk rst_n
lappend north ahb_hreadyout ahb_hresp {*}[bus ahb_hrdata 32] {*}[bus scan_out 20]
set north [lreverse $north]
puts "pins: [llength $north] on the north edge, x $channel_low to $channel_high"
spread_pins $north {M5} x $die_height [expr {$channel_low + $::env(MQA_PIN_INSET)}] \
  [expr {$channel_high - $::env(MQA_PIN_INSET)}]

# Check that every port has a place
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$term getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "pin placement: $unplaced ports left without a place"
}
