# Top clock tree preparation

set block [ord::get_db_block]

# Price clock wires at M5
# The tree runs on M4 to M7, whereas the platform's clock value is that of the lower layers.
set_wire_rc -clock -layer M5

# Take the ring macro clock pins off the clock net
# The tree builder would put the rings on the slices' macro tree, clocked apart from the egress registers that write
# them. They are hung on the register tree after it is built. The slices stay on the net, so that the tree is balanced
# against the insertion delay that their views carry.
set clock_net [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts: [llength $::memory_clock_pins] ring clock pins taken off the clock net"
if {[llength $::memory_clock_pins] != 2} {
  error "expected 2 ring clock pins, found [llength $::memory_clock_pins]"
}

# Check that every slice clock pin is on the tree
set slice_pins 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "mqa_slice"} {
    incr slice_pins
  }
}
if {$slice_pins != 4} {
  error "expected 4 slice clock pins on the clock net, found $slice_pins"
}
