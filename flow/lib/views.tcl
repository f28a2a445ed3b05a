# Partition views for the top

set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $view_dir

# Write the abstract in a session of its own
if {![info exists ::env(CORNER)]} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "Views: $view_dir/$level.lef from $::env(ODB)"
  exit
}

# Read this corner's libraries alone
# With several corners loaded, every view would get the slow corner's
# clock-to-output delays and hide hold misses at the top.
set corner $::env(CORNER)
# A library that the platform links under an older name is read once.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  if {[file type $lib] ne "link"} {
    read_liberty $lib
  }
}
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)

# Read the functional constraints without set_driving_cell
# The timing model would otherwise count the port driver into every arc.
set sdc_in [open $::env(SDC) r]
set sdc_path $view_dir/${level}_$corner.sdc
set sdc_out [open $sdc_path w]
while {[gets $sdc_in line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# Read the extracted parasitics of this corner, then the constraints
# The parasitics are read again after the constraints, since a port load
# set after them is timed wrongly until they are read once more.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "Views: $view_dir/${level}_$corner.lib from $::env(ODB) and $::env(SPEF)"
