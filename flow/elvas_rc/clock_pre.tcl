# Top clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off the clock net
# Each partition must see its clock earlier than the top's registers by its
# own insertion delay, so it gets a branch of its own once the register tree
# is built.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock pre: [llength $::partition_clock_pins] partition clock pins taken off the tree"
