# Partition views for the top

set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $view_dir

# Write the abstract in a session of its own
if {![info exists ::env(CORNER)]} {
  read_db $::env(ODB)
  source [file dirname [info script]]/abstract_lef.tcl
  write_die_abstract $view_dir/$level.lef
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

# Write the port registers' mean clock arrival at SS
# The top balances its branch to a partition against the registers that
# face it across the boundary. The mean over every register ran 60 to
# 80 ps later than the port registers' in the banks.
if {$corner eq "SS"} {
  set port_cells [dict create]
  set inputs [all_inputs -no_clocks]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set port_cells [sta::get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set port_cells [sta::get_full_name [$pin instance]] 1
  }
  set sum 0.0
  set count 0
  foreach name [dict keys $port_cells] {
    set cell [get_cells $name]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "Views: no port register with a clock arrival in $level"
  }
  set port_insertion [expr {$sum / $count / 1000.0}]
  set stream [open $view_dir/${level}_port_insertion.txt w]
  puts $stream [format "%.4f" $port_insertion]
  close $stream
  puts [format "Views: %d port registers of %s, mean clock arrival %.1f ps at SS" $count $level [expr {$port_insertion * 1000.0}]]
}
