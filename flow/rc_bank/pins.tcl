# Bank pin placement

source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# Every pin sits on the interface edge (bottom), which faces the top's bus
# spine. The scan ports take its left end, nearest the top's left edge.
set scan [list scan_en test_mode]
foreach in [port_bits scan_in] out [port_bits scan_out] {
  lappend scan $in $out
}
place_pin_row $scan bottom M5 1.0 10.0

# Place the sector data bit by bit across the row
# Bit i of the fill beat and of both response lanes meet in one slice of the
# queue, so their pins sit together. The clock enters in the middle.
set response [port_bits rsp_data]
set data {}
foreach fill [port_bits fill_data] lane0 [lrange $response 0 255] lane1 [lrange $response 256 511] {
  lappend data $fill $lane0 $lane1
}
set data [linsert $data [expr {[llength $data] / 2}] clk]
set control_from [expr {$width - 22.0}]
place_pin_row $data bottom M5 11.0 [expr {$control_from - 1.0}]

# Place lookups, fill requests and control under the tag SRAMs
set control {}
foreach pattern {lk_valid lk_set lk_tag lk_count lk_credit
                 fr_valid fr_set fr_way fr_tag fr_count fr_credit
                 fill_valid fill_set fill_way fill_sector fill_err
                 rsp_valid rsp_err rsp_credit
                 rst_n cfg_inval cfg_inval_all cfg_inval_ref cfg_busy cfg_idle
                 bist_mode bist_ce bist_we bist_addr bist_wdata bist_expect bist_clear bist_fail} {
  lappend control {*}[port_bits $pattern]
}
place_pin_row $control bottom M5 $control_from [expr {$width - 1.0}]
