# Bank power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins, which the top reaches from
# M7. The 5.4 um pitch is 20 rows and puts three straps of each net across
# every data SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply stripes to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

# Cross each tag SRAM with its own M5 straps
# Its M4 stripes are 0.096 um wide and only two core straps of each net
# cross its 14.6 um, so the stripes between them carried the drop
# (14.9 mV at u_tag0 with the core grid alone).
define_pdn_grid -name tag -voltage_domains CORE -macro \
  -cells {fakeram7_64x28} -orient {R0 MY MX R180}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
