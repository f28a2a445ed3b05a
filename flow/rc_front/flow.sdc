# Front-end constraints for the flow

# Read the functional mode
source $::env(LEVEL_DIR)/func.sdc

# Free the test controls and the collar select
# Placement and repair then see the shift and BIST paths as well, at the
# functional period, so one database serves all three modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis $collar_select

# Leave the test controls' own paths untimed
# Sign-off holds scan_en and test_mode constant in every mode, so their
# fanout trees are never timed at 1 GHz. They are free here only for the
# paths they switch on, such as the shift path into every SI pin.
set_false_path -from [get_ports {scan_en test_mode}]

# Give the collar select two cycles to the SRAM pins, as the BIST mode does
# The controller keeps every SRAM enable low in the cycle after the select
# changes, which an assertion beside the register checks in every RTL run.
# The path is named by the register's output net, which the scan swap after
# the floorplan keeps, where the register itself is made anew.
set collar_net [get_nets -of_objects $collar_select]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
set_multicycle_path -setup 2 -through $collar_net -to $sram_pins
# Keep the hold check at the launch edge of the two-cycle path
set_multicycle_path -hold 1 -through $collar_net -to $sram_pins
