# Slice floorplan hook

set here [file dirname [info script]]
source $here/pins.tcl
source $here/scan_swap.tcl
