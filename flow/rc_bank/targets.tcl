# Bank floorplan and scan targets

# Utilization: cells and taps over the core less the SRAMs, 54% on the final
# database within two points; placement still lacks the tree and hold repair
set utilization_band {place {46 56} final {52 56}}
set blocked_areas {}
set extra_lefs {}

# Sector pairs face their channels, tags at the address end of the row
set macro_orientations {
  {u_data0.u_ram MY} {u_data2.u_ram MY} {u_data4.u_ram MY} {u_data6.u_ram MY}
  {u_data1.u_ram R0} {u_data3.u_ram R0} {u_data5.u_ram R0} {u_data7.u_ram R0}
  {u_tag*.u_ram R0}
}
set macro_order {{u_data*.u_ram u_tag*.u_ram}}

# Keep-outs: the rows' halo around every SRAM
set halo_x 1.08
set halo_y 0.54
set keepouts {}

# Every pin on the interface edge, which faces the spine
set pin_sides {{* bottom}}

# Scan: SDFH chains of at most 300 flops, one clock each
set first_chain 0
set chain_total 28
set unstitched_chains {}
set max_chain 300
set scan_flop_master SDFH*
set scan_in_pin SI
set chain_buffer_masters {BUF* INV* HB*}

# No neighbouring macros at this level
set channels {}
set channel_max 12.0
