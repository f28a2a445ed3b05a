# Bank macro placement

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
set data [macros_of $block fakeram_256x128]
set tags [macros_of $block fakeram7_64x28]
set data_width [ord::dbu_to_microns [[[lindex $data 0] getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[[lindex $data 0] getMaster] getHeight]]
set tag_width [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getHeight]]

# Sector pairs along the top edge, from the left
# Pair s holds u_data{2s} mirrored and u_data{2s+1}, so both pin edges face
# the channel between them, which takes the sector's collars, write data and
# read capture. The queue band stays free below the row.
set channel 5.4
set row_bottom [on_row [expr {$top - $data_height}] $bottom $row_height]
for {set sector 0} {$sector < 4} {incr sector} {
  set x [expr {$left + $sector * (2 * $data_width + $channel)}]
  place_macro -macro_name [[lindex $data [expr {2 * $sector}]] getName] \
    -location [list $x $row_bottom] -orientation MY
  place_macro -macro_name [[lindex $data [expr {2 * $sector + 1}]] getName] \
    -location [list [expr {$x + $data_width + $channel}] $row_bottom] -orientation R0
}

# Tag SRAMs stacked at the right end of the row, at the height of the data
# SRAMs' address pins, with their pins facing the compare channel
set tag_x [expr {$right - $tag_width}]
set tag_y $top
foreach tag $tags {
  set tag_y [on_row [expr {$tag_y - $tag_height}] $bottom $row_height]
  place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0
}

set row_end [expr {$left + 4 * (2 * $data_width + $channel)}]
puts "Bank macros: sector channels [format %.2f $channel] um, compare channel [format %.2f [expr {$tag_x - $row_end}]] um"
