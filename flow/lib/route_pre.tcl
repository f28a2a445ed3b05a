# Global routing preparation

# Take the non-default rules off the clock nets
# The tree builder gives every root net double spacing. In the front end the
# frame table's 64 gated roots meet in one spot of the SRAM channel, where
# global routing then stops with GRT-0229.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Route pre: non-default rules taken off $cleared nets"

# Keep 15% of every layer's tracks in reserve
# The platform keeps 25%, and the bank's wait queue band then overflowed
# by 321 edges on M3 to M6 where the SRAM read data leaves the channels.
set_global_routing_layer_adjustment M2-M6 0.15

# Route the clock nets on M4 to M6
# The tree is built and repaired with its wires estimated on M5. Left to the
# router, a 271 um wait queue branch of the bank ran a quarter of its length
# on M2 and M3, at 25 ohm/um on average, and its far leaf saw a 0.51 ns edge.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
puts "Route pre: clock nets on M4 to $::env(MAX_ROUTING_LAYER)"
