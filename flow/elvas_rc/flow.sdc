# Elvas-RC top constraints for the flow

# Read the functional mode
source $::env(LEVEL_DIR)/func.sdc

# Free the test controls and the BIST select
# Placement and repair then see the shift and BIST paths as well, at the
# functional period, so one database serves all three modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis $bist_select

# Leave the test controls' own paths untimed
# Sign-off holds scan_en and test_mode constant in every mode, so their
# fanout trees are never timed at 1 GHz. They are free here only for the
# paths they switch on, such as the shift path into every SI pin.
set_false_path -from [get_ports {scan_en test_mode}]
