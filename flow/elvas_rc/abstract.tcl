# Partition abstract from its database

set partition $::env(PARTITION)
set out_dir $::env(VIEW_DIR)

# Write the LEF in a session of its own
if {![info exists ::env(CORNER)]} {
  read_db $::env(ODB)
  source [file dirname [info script]]/../lib/abstract_lef.tcl
  write_die_abstract $out_dir/$partition.lef
  puts "$partition: LEF written from $::env(ODB)"
  exit
}

# Read the corner's libraries alone, so the view gets this corner's delays
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $lib_dir/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)

# Read the partition's constraints without set_driving_cell, which the
# timing model would otherwise count into every arc
set sdc_in [open $::env(SDC) r]
set sdc_path $out_dir/${partition}_view.sdc
set sdc_out [open $sdc_path w]
while {[gets $sdc_in line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_path

# Parasitics and clocks as far as the database goes
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^(4_cts|5_|6_)} [file tail $::env(ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner $out_dir/${partition}_$corner.lib
puts "$partition: $corner view written from $::env(ODB)"
