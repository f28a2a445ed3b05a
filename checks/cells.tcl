# Cell models from the kit's Liberty

yosys -import

# Read every logic and sequential group of each threshold, typical corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "cells: [llength $found] Liberty files for $group ${vt}VT at TT"
    }
    read_liberty -ignore_miss_func [lindex $found 0]
  }
}

# Write them without attributes; the clock gate is modelled by hand
write_verilog -noattr $::env(CELLS)
