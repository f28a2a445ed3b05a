# Region release before legalization

# The hub and test regions steer global placement. The legalizer keeps
# every cell that is not a member out of a region, and the buffers that
# port buffering and repair add join no group, so it cannot place those
# where the global placer put them. By now every member sits in its
# region, so the regions are dropped and each cell is legalized in place.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Regions: released $name with $members cells"
}
