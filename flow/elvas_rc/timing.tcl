# Placement timing at the slow corner

# Read the slow corner alone, with the partitions' slow views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $::env(VIEW_DIR)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the summary and the worst paths
set report $::env(REPORT)
puts "Timing: writing $report"
sta::redirect_file_begin $report
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins -quiet u_bank*/rsp_*] -digits 1
sta::redirect_file_end
report_tns
report_wns
