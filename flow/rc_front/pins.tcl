# Front-end pin placement

source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# Scan and test at the left end of the interface edge (bottom)
set scan [list scan_en test_mode]
foreach in [port_bits scan_in] out [port_bits scan_out] {
  lappend scan $in $out
}
place_pin_row $scan bottom M5 1.0 4.0

# Place the rest of the interface edge in data-flow order
# Requests enter at the left, metadata fill beats under the channel where the
# SRAMs' write pins face, then lookups and group descriptors, which leave the
# dispatch logic, and the banks' fill requests and the register bus at the
# right. The clock enters in the middle.
set interface {}
foreach pattern {req_valid req_ready req_data
                 mfill_valid mfill_set mfill_way mfill_err mfill_data
                 lk_valid lk_set lk_tag lk_count lk_credit
                 grp_valid grp_tag grp_last grp_present grp_bad grp_count grp_block grp_credit
                 fr_valid fr_set fr_way fr_tag fr_count fr_credit
                 rst_n cfg_valid cfg_we cfg_addr cfg_wdata cfg_rdata cfg_inval cfg_inval_all cfg_inval_ref
                 cfg_busy cfg_idle
                 bist_mode bist_ce bist_we bist_addr bist_wdata bist_expect bist_clear bist_fail} {
  lappend interface {*}[port_bits $pattern]
}
set interface [linsert $interface [expr {[llength $interface] / 2}] clk]
place_pin_row $interface bottom M5 5.0 [expr {$width - 1.0}]

# AXI read address channel on the top edge, facing the fabric
set axi {}
foreach pattern {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst} {
  lappend axi {*}[port_bits $pattern]
}
place_pin_row $axi top M5 [expr {$width / 2 - 10.0}] [expr {$width / 2 + 10.0}]
