# Top global routing preparation

# Take the non-default rules off the clock nets
# The partitions' branches and the tree's roots share the spine with the
# buses, where double spacing costs more tracks than the roots gain.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Route pre: non-default rules taken off $cleared nets"

# Keep 15% of every signal layer's tracks in reserve
set_global_routing_layer_adjustment M2-M7 0.15
