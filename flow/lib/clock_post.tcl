# Timing repair after the clock tree

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement
