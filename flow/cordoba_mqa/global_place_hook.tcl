# After global placement

set top_flow [file dirname [info script]]
set block [ord::get_db_block]

# Buffer the inputs that reach logic directly
# Port buffering leaves out some inputs whose outside delay the constraints give, and two of those
# (entry1_valid, entry3_valid) feed gates, which sign-off refuses at a port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]] && ![$master isBlock]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set name [$bterm getName]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx3_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port_net

    # Keep the buffer through later repair, which otherwise removes one of them again
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "global place hook: buffer on input $name"
    incr port_buffers
  }
}
puts "global place hook: $port_buffers inputs buffered"

source [file join $top_flow .. mqa_slice scan_stitch.tcl]
source [file join $top_flow write_placed_def.tcl]
