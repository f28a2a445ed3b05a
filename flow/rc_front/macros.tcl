# Front-end macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set row_height 0.27

# Keep a macro's lower edge on a row boundary
proc on_row {y bottom row_height} {
  return [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
}

# Find the SRAMs by master, in instance order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set data [macros_of $block fakeram7_64x256]
set tags [macros_of $block fakeram7_64x28]
set data_width [ord::dbu_to_microns [[[lindex $data 0] getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[[lindex $data 0] getMaster] getHeight]]
set tag_width [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getHeight]]

# Metadata data SRAMs, one way each, at the two side edges with their pins
# facing the channel between them. They sit above the band that captures
# requests and fill beats and dispatches lookups, and below the AXI read
# logic, so their read data (lower part of the pin edge) faces the band.
set band 29.0
set row_bottom [on_row [expr {$bottom + $band}] $bottom $row_height]
place_macro -macro_name [[lindex $data 0] getName] -location [list $left $row_bottom] -orientation MY
place_macro -macro_name [[lindex $data 1] getName] -location [list [expr {$right - $data_width}] $row_bottom] -orientation R0

# Tag SRAMs stacked in the channel at the height of the address pins, since
# tags and data take the same set address in the same cycle
set channel_left [expr {$left + $data_width}]
set channel_right [expr {$right - $data_width}]
set tag_x [expr {($channel_left + $channel_right - $tag_width) / 2}]
set tag_y [expr {$row_bottom + $data_height}]
foreach tag $tags {
  set tag_y [on_row [expr {$tag_y - $tag_height}] $bottom $row_height]
  place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0
}
puts "Front macros: channel [format %.2f [expr {$channel_right - $channel_left}]] um, SRAMs from [format %.2f $row_bottom] um"
