# Top pin placement

# Return the bits of the ports that match a pattern, each bus in index order
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set base $name
    set index 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    if {[string match $pattern $base]} {
      lappend found [list $base $index $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 940 "Pins: no port matches $pattern"
  }
  set sorted [lsort -integer -index 1 $found]
  return [lmap entry [lsort -index 0 $sorted] {lindex $entry 2}]
}

# Return the tracks of a layer across its preferred direction
proc layer_tracks {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]]
}

# Place pins in order along one side of the L, evenly between two
# coordinates, on the layer's tracks. The side names the direction the
# boundary faces (left, right, up, down), and edge is its coordinate.
# Pins on the notch's edges lie inside the die box, so they are placed
# without forcing them to its boundary.
proc place_side_pins {names side edge layer from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [layer_tracks $layer] offset pitch
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, [$tech_layer getArea] / $width + $width)}]
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 941 "Pins: $count pins do not fit between $from and $to um on the $side side"
  }
  switch $side {
    left {set depth [expr {$edge + $length / 2}]; set size [list $length $width]}
    right {set depth [expr {$edge - $length / 2}]; set size [list $length $width]}
    up {set depth [expr {$edge - $length / 2}]; set size [list $width $length]}
    down {set depth [expr {$edge + $length / 2}]; set size [list $width $length]}
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    if {$side in {left right}} {
      set location [list $depth $along]
    } else {
      set location [list $along $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "Pins: %d on the %s side from %.3f to %.3f um on %s" $count $side $from $to $layer]
}

set front_box [[$block findInst u_front] getBBox]
set front_left [um [$front_box xMin]]
set front_right [um [$front_box xMax]]
set spine_bottom $corner_y
set spine_top $row_y
set test_top [lindex $test 3]

# AXI on the top edge above u_front
set axi {}
foreach pattern {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
                 axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata} {
  lappend axi {*}[port_bits $pattern]
}
place_side_pins $axi up $height M5 [expr {$front_left + 1.0}] [expr {$front_right - 1.0}]

# Requests on the notch's horizontal edge, under u_front
set request [concat [port_bits req_valid] [port_bits req_ready] [port_bits req_data]]
place_side_pins $request down $corner_y M5 [expr {$front_left + 1.0}] [expr {$front_right - 1.0}]

# Data output on the notch's vertical edge by the hub, the core clock and
# reset at its upper end next to the inner corner
set output {}
foreach pattern {out_valid out_ready out_lane out_last out_err out_tag out_block out_sector out_length out_data} {
  lappend output {*}[port_bits $pattern]
}
place_side_pins $output right $corner_x M4 [expr {$core_bottom + 1.0}] [expr {$corner_y - 4.0}]
place_side_pins {rst_n clk} right $corner_x M4 [expr {$corner_y - 3.5}] [expr {$corner_y - 1.0}]

# Scan chain ends on the left edge of the spine, each input by its output
set scan [concat [port_bits scan_en] [port_bits test_mode]]
foreach in [port_bits scan_in] out [port_bits scan_out] {
  lappend scan $in $out
}
place_side_pins $scan left 0.0 M4 [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]

# Register port, its clock and reset, and BIST status on the left edge of
# the test region
set register {}
foreach pattern {reg_clk reg_rst_n reg_req reg_ack reg_we reg_addr reg_wdata reg_rdata bist_done bist_fail} {
  lappend register {*}[port_bits $pattern]
}
place_side_pins $register left 0.0 M4 [expr {$core_bottom + 1.0}] [expr {$test_top - 1.0}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 942 "Pins: [$bterm getName] has no pin"
  }
}
