# Partition views from the floorplan

set partition $::env(PARTITION)
set out_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(PORT_NETLIST)
link_design $partition
set block [ord::get_db_block]

# Outline of the partition, as its own flow sets it
set die $::env(PARTITION_DIE)
lassign $die x0 y0 width height
set core [list [expr {$x0 + 1.08}] [expr {$y0 + 1.08}] [expr {$width - 1.08}] [expr {$height - 1.08}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the pins with the partition's own script where it has one
set pin_script $::env(PROJECT_DIR)/flow/$partition/pins.tcl
if {[file exists $pin_script]} {
  puts "$partition: pins from $pin_script"
  source $pin_script
} else {
  source $::env(PROJECT_DIR)/flow/lib/pins.tcl

  # Order by interface along the interface edge, as the plan describes
  set edges {
    bottom {clk rst_n scan_en test_mode scan_in scan_out bist_* cfg_* grp_* lk_* fr_* mfill_* req_*}
    top {axi_*}
  }
  set placed {}
  foreach {edge patterns} $edges {
    set names {}
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} base
        if {[string match $pattern $base] && $base ni $placed} {
          lappend placed $base
          lappend names {*}[port_bits $base]
        }
      }
    }
    if {[llength $names]} {
      place_pin_row $names $edge M5 1.0 [expr {$width - 1.0}]
      puts "$partition: [llength $names] pins on the $edge edge"
    }
  }
}

# Check that every signal port has a pin
set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
if {[llength $unplaced]} {
  utl::error FLW 920 "$partition: ports without a pin: [lrange $unplaced 0 9]"
}

# Write the LEF
set lef [open $out_dir/$partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $partition 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  set use [expr {[$bterm getSigType] eq "CLOCK" || $name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
    }
  }
  puts $lef "    END\n  END $name"
}

# Supply pins are M6 straps across the full width at the partitions' pitch
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y [expr {$y0 + 1.08 + $offset}]} {$y + $strap_width < $height - 1.08} {set y [expr {$y + $strap_pitch}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}

# Block M1 to M6 over the partition, except a pin strip on M4 to M6 along
# each edge that carries pins
set pin_edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $y0 + 0.5} {
      dict set pin_edges bottom 1
    }
    if {[ord::dbu_to_microns [$box yMax]] > $height - 0.5} {
      dict set pin_edges top 1
    }
  }
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  set bottom $y0
  set top $height
  if {$layer in {M4 M5 M6}} {
    set bottom [expr {[dict exists $pin_edges bottom] ? $y0 + 0.3 : $y0}]
    set top [expr {[dict exists $pin_edges top] ? $height - 0.3 : $height}]
  }
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;" $layer $bottom $width $top]
}
puts $lef "  END\nEND $partition\n\nEND LIBRARY"
close $lef

# Collect the buses for the timing views
set bases {}
set bus_width {}
set port_direction {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index 0
  set base $name
  set is_bit [regexp {^(.*)\[([0-9]+)\]$} $name -> base index]
  if {$base ni $bases} {
    lappend bases $base
  }
  dict set port_direction $base [$bterm getIoType]
  if {$is_bit && (![dict exists $bus_width $base] || $index >= [dict get $bus_width $base])} {
    dict set bus_width $base [expr {$index + 1}]
  }
}

# Budget timing views
# Every port is registered inside the partition, which keeps its share of
# the cycle (the period less the port budget and the setup uncertainty) on
# each side. The typical corner takes three quarters of it and the fast
# corner half, and no hold margin is assumed until a placed partition gives
# the real views.
set share [expr {1000 - $::env(PORT_BUDGET_PS) - 30}]
set budgets [list \
  slow [list delay_ps $share transition_ps 20 voltage 0.63 temperature 100] \
  typical [list delay_ps [expr {$share * 3 / 4}] transition_ps 15 voltage 0.7 temperature 25] \
  fast [list delay_ps [expr {$share / 2}] transition_ps 10 voltage 0.77 temperature 25]]
foreach corner {slow typical fast} {
  set budget [dict get $budgets $corner]
  set lib [open $out_dir/${partition}_$corner.lib w]
  puts $lib "library ([set partition]_$corner) \{"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $lib "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;\n  capacitive_load_unit (1, ff) ;"
  puts $lib "  nom_process : 1 ;\n  nom_voltage : [dict get $budget voltage] ;\n  nom_temperature : [dict get $budget temperature] ;"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    puts $lib "  ${threshold}_rise : 50 ;\n  ${threshold}_fall : 50 ;"
  }
  foreach edge {rise fall} {
    puts $lib "  slew_lower_threshold_pct_$edge : 10 ;\n  slew_upper_threshold_pct_$edge : 90 ;"
  }
  foreach bits [lsort -integer -unique [dict values $bus_width]] {
    puts $lib "  type (bus_$bits) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
    puts $lib "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
  }
  puts $lib [format "  cell (%s) \{\n    area : %.3f ;\n    dont_touch : true ;\n    dont_use : true ;" $partition [expr {$width * $height}]]
  foreach base $bases {
    if {[dict exists $bus_width $base]} {
      puts $lib "    bus ($base) \{\n      bus_type : bus_[dict get $bus_width $base] ;"
    } else {
      puts $lib "    pin ($base) \{"
    }
    if {$base eq "clk"} {
      puts $lib "      direction : input ;\n      clock : true ;\n      capacitance : 2.0 ;\n    \}"
      continue
    }
    set delay [dict get $budget delay_ps]
    if {[dict get $port_direction $base] eq "INPUT"} {
      puts $lib "      direction : input ;\n      capacitance : 1.0 ;"
      foreach {type value} [list setup_rising $delay hold_rising 0] {
        puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
      }
    } else {
      set transition [dict get $budget transition_ps]
      puts $lib "      direction : output ;\n      max_capacitance : 40.0 ;"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} {
        puts $lib "        $table (scalar) \{ values (\"$delay\") ; \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $lib "        $table (scalar) \{ values (\"$transition\") ; \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
puts "$partition: views written to $out_dir"
