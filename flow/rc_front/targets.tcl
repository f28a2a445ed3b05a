# Front-end floorplan and scan targets

# Utilization: cells and taps over the core less the SRAMs, 52% on the final
# database within two points; placement still lacks the tree and hold repair
set utilization_band {place {44 54} final {50 54}}
set blocked_areas {}
set extra_lefs {}

# Metadata data arrays face the dispatch channel between them
set macro_orientations {
  {u_mdata0.u_ram MY} {u_mdata1.u_ram R0} {u_mtag*.u_ram R0}
}
set macro_order {{u_mdata0.u_ram u_mtag*.u_ram} {u_mtag*.u_ram u_mdata1.u_ram}}

# Keep-outs: the rows' halo around every SRAM
set halo_x 1.08
set halo_y 0.54
set keepouts {}

# AXI read address on the top edge, the rest on the interface edge
set pin_sides {{axi_* top} {* bottom}}

# Scan: SDFH chains of at most 300 flops, one clock each
set first_chain 0
set chain_total 12
set unstitched_chains {}
set max_chain 300
set scan_flop_master SDFH*
set scan_in_pin SI
set chain_buffer_masters {BUF* INV* HB*}

# No neighbouring macros at this level
set channels {}
set channel_max 12.0
