# Top floorplan and scan targets

# Utilization is a partition target only
set utilization_band {}
set blocked_areas {}
set extra_lefs {}

# Only mirrored copies, every interface edge on the spine
set macro_orientations {
  {u_bank0 R0} {u_bank2 R0} {u_bank3 MY} {u_front R0} {u_bank1 MX}
}
set macro_order {{u_bank2 u_bank0} {u_bank0 u_front} {u_front u_bank3}}

# Plain channels of at most 12 um between the upper row's partitions
set channels {{u_bank2 u_bank0} {u_bank0 u_front} {u_front u_bank3}}
set channel_max 12.0

# Keep-outs: the interpolator's notch
set halo_x 0.0
set halo_y 0.0
set keepouts {notch}

# Pins by interface on the edges of the plan
set pin_sides {
  {axi_* top}
  {req_* notch_horizontal}
  {out_* notch_vertical}
  {clk notch_vertical}
  {rst_n notch_vertical}
  {reg_* left}
  {scan_* left}
  {test_mode left}
  {bist_* left}
}

# Scan: the top's own chains 126 to 186; 124 and 125 are the reset
# synchronizers' chains in the RTL, and 0 to 123 run inside the partitions
set first_chain 126
set chain_total 187
set unstitched_chains {}
set max_chain 300
set scan_flop_master SDFH*
set scan_in_pin SI
set chain_buffer_masters {BUF* INV* HB*}
