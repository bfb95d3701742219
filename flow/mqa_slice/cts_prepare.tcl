# Clock tree preparation

set block [ord::get_db_block]

# Price clock wires at M5
# The tree is routed on M4 to M6, whereas the platform's clock value is that of the lower layers, about 2.5 times the resistance.
set_wire_rc -clock -layer M5

# Take the memory clock pins off the clock net
# The tree builder would give the memories a macro tree of their own, clocked apart from the registers around them.
# They are hung on the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts: [llength $::memory_clock_pins] memory clock pins taken off $::env(DESIGN_NAME)'s clock net"
if {[llength $::memory_clock_pins] != 12} {
  error "expected 12 memory clock pins, found [llength $::memory_clock_pins]"
}
