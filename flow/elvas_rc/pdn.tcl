# Top power grid

# ORFS runs pdngen after this script, so the script must not run it too. A
# second pdngen over the built grid took over 25 minutes and 25 GB here.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Own grid of the top: rails on M1 and M2, straps on M5 and M6
# M6 runs along the spine, so its straps are twice as far apart as in the
# partitions to leave the spine's horizontal tracks to the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Straps on M8 and M9 over the whole L, fed at the bumps on M9
# M7 straps stand at half the M9 pitch. They carry the current down to the
# partitions' M6 pins, and at the full pitch the drop along those pins to
# the nearest via was most of the top's figure over the banks.
set strap_pitch 17.28
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch [expr {$strap_pitch / 2}] -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 7.04 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 7.04 -pitch $strap_pitch -offset 3.472

# Via stacks
# The cut pitches keep pdngen's via arrays within the kit's spacing rules
# above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps over them
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {rc_bank rc_front} -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
