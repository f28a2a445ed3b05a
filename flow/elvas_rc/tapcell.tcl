# Top rows and taps

set block [ord::get_db_block]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Cut the rows at the partitions and drop the pieces left in the plain
# channels, so that no cell enters a channel
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(CHANNEL_UM)

# Keep the top strip only above u_front, for the AXI port buffers
set left [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMax]] + $halo_x}]]
set right [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[[$block findInst u_bank3] getBBox] xMin]] - $halo_x}]]
set strip_bottom [[[$block findInst u_bank0] getBBox] yMax]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom || ([$box xMin] >= $left && [$box xMax] <= $right)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set x [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set count [expr {($right - $x) / $site_width}]
  odb::dbRow_create $block [$row getName]_front $site $x [$box yMin] [$row getOrient] HORIZONTAL $count $site_width
  odb::dbRow_destroy $row
  incr kept
}
puts "Rows: $kept rows of the top strip kept above u_front only"

# Taps and end caps, as the platform places them
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y
