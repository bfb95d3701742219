# After global placement

set top_flow [file dirname [info script]]
source [file join $top_flow .. mqa_slice scan_stitch.tcl]
source [file join $top_flow write_placed_def.tcl]
