# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# A start taken from an earlier round may carry that round's net loads
# (flow/lib/eco_sdc.tcl)
source $::env(PROJECT_DIR)/flow/lib/eco_sdc.tcl
eco_strip_net_loads $::env(RESULTS_DIR)/6_eco_start.sdc
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# Return the lowest index N for which INST_PREFIX N names no cell and
# NET_PREFIX N no net
# A second ECO round works on the first round's database, whose names it
# must not take again: the front end's second round stopped when
# dbInst_create gave NULL for the first round's eco_port_clkbuf_1.
proc eco_free_index {inst_prefix net_prefix} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst ${inst_prefix}$index] ne "NULL" || [$block findNet ${net_prefix}$index] ne "NULL"} {
    incr index
  }
  return $index
}

# A net's pins by name, to tell the nets that the ECO changes
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Give each net that the ECO made, or whose pins it changed, a wire from its
# pins' span: a pi model at its driver and an Elmore delay to each load
# (ECO_NEW_NET_LOADS, 1 unless set to 0)
# Sign-off's extraction has no wire for a net that the ECO makes, so such a
# net was timed with no wire at all (EST-0027). On the fifth rebuild's top
# (variant eco8) repair_design put a BUFx2 wire buffer (wire33573) on the
# long route of scan_in[170]: routed, it drove 57.7 fF, and sign-off read
# setup -95.0 ps at u_reg_core.req_open/SI and 0.989 ns of slew at
# wire29665/A. On the front end's sixth round a clock split's new net gave
# hold +8.7 ps there and -7.6 ps at sign-off.
# A load on the net alone (set_load, up to 91c71d8) gave the driver its
# capacitance but no resistance, so a long new net's far loads got the
# driver's own edge; and a net that the ECO split kept its extraction,
# which charges the driver with the whole old wire and gives the new
# buffer's input no wire at all. On eco9's database a BUFx12f put halfway
# on net33572 read 346.9 ps of slew at its input, the driver's, against
# 909.3 ps at the old load before the split. Such nets now take the
# platform's signal wire (0.173 fF/um and 0.0323 kohm/um, its setRC.tcl)
# over the half perimeter of their pins, as the O'Brien-Savarino pi model
# of a uniform line (C/6, 12R/25, 5C/6) at the driver and, at each load,
# the Elmore delay of the wire from the driver at its distance with half
# the wire's and all the pins' capacitance behind it. A model set so
# replaces the net's extraction in the timer, is kept out of the written
# constraints, and goes when the driver's net changes again, so each step
# below sets the models again.
# (Estimating the nets from the placement and reading the extraction over
# them stops the first insert_buffer after a replace_cell with EST-0104.)
proc eco_load_new_nets {} {
  if {[info exists ::env(ECO_NEW_NET_LOADS)] && !$::env(ECO_NEW_NET_LOADS)} {
    return
  }
  # The timer takes a model for its command scene alone, the first corner
  # (slow), and times a new net with no wire at the others. With
  # ECO_NEW_NET_LOADS_EVERY_CORNER = 1 each scene takes the model. On the
  # top's first ECO round for 9a338bd (run elvas_rc r10-eco-1s), hold repair
  # at FF saw the fill broadcast's rebuilt input nets without their wires,
  # 2.2 fF where SS read 21.3 fF; the top's later rounds set it, the
  # partitions' recorded rounds ran without it.
  set every [expr {[info exists ::env(ECO_NEW_NET_LOADS_EVERY_CORNER)] && $::env(ECO_NEW_NET_LOADS_EVERY_CORNER)}]
  # The net's pins from the timer leave out the top's ports, so a changed
  # net that meets a port found no driver and kept its old extraction; with
  # ECO_NEW_NET_LOADS_PORTS = 1 its ports count. The second top round for
  # 9a338bd left 271 such nets at the AXI read ports, where the ports' long
  # new routes then read 38.3 fF at sign-off.
  set ports [expr {[info exists ::env(ECO_NEW_NET_LOADS_PORTS)] && $::env(ECO_NEW_NET_LOADS_PORTS)}]
  set command_scene [sta::cmd_scene]
  set scenes [expr {$every ? [sta::scenes] : [list $command_scene]}]
  set block [ord::get_db_block]
  set c_um [expr {[info exists ::env(ECO_WIRE_CAP_PER_UM)] ? $::env(ECO_WIRE_CAP_PER_UM) : 0.173}]
  set r_um [expr {[info exists ::env(ECO_WIRE_RES_PER_UM)] ? $::env(ECO_WIRE_RES_PER_UM) : 0.0323}]
  set count 0
  set changed 0
  set skipped 0
  set total 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set old [dict exists $::eco_nets_before $name]
    if {$old && [dict get $::eco_nets_before $name] eq [eco_net_pins $net]} {
      continue
    }
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      incr skipped
      continue
    }
    set driver ""
    set loads {}
    set pin_cap 0.0
    set net_pins [get_pins -of_objects $sta_net]
    if {$ports} {
      foreach bterm [$net getBTerms] {
        lappend net_pins [sta::get_port_pin [get_ports [$bterm getName]]]
      }
    }
    foreach pin $net_pins {
      if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} {
          continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set input [expr {[get_property $pin direction] eq "output"}]
      } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
          lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        }
        set input [expr {[get_property $pin direction] eq "input"}]
        if {$input} {
          set lib_pin [$pin liberty_port]
          if {$lib_pin ne "NULL" && $lib_pin ne ""} {
            set pin_cap [expr {$pin_cap + [$lib_pin capacitance "NULL" max]}]
          }
        }
      }
      if {$input} {
        lappend loads [list $pin $x $y]
      } elseif {$driver eq ""} {
        set driver [list $pin $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      incr skipped
      continue
    }
    lassign $driver driver_pin driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set cap [expr {max($span * $c_um, 1e-3)}]
    set res [expr {max($span * $r_um, 1e-4)}]
    foreach scene $scenes {
      sta::set_cmd_scene $scene
      sta::set_pi_model_cmd $driver_pin rise all [sta::capacitance_ui_sta [expr {$cap / 6.0}]] \
        [sta::resistance_ui_sta [expr {$res * 12.0 / 25.0}]] [sta::capacitance_ui_sta [expr {$cap * 5.0 / 6.0}]]
      sta::set_pi_model_cmd $driver_pin fall all [sta::capacitance_ui_sta [expr {$cap / 6.0}]] \
        [sta::resistance_ui_sta [expr {$res * 12.0 / 25.0}]] [sta::capacitance_ui_sta [expr {$cap * 5.0 / 6.0}]]
      foreach load $loads {
        lassign $load load_pin x y
        set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        set elmore [expr {max($distance * $r_um * ($cap / 2.0 + $pin_cap), 1e-3)}]
        sta::set_elmore_cmd $driver_pin $load_pin rise all [sta::time_ui_sta $elmore]
        sta::set_elmore_cmd $driver_pin $load_pin fall all [sta::time_ui_sta $elmore]
      }
    }
    sta::set_cmd_scene $command_scene
    set total [expr {$total + $cap}]
    incr count
    if {$old} {
      incr changed
    }
  }
  puts [format "ECO: wires on %d new or changed nets (%d changed), %.1f fF in all, %d not found or without driver or load" \
    $count $changed $total $skipped]
}

# Read sign-off's extracted parasitics, one file a corner (SPEF_DIR, the
# parasitics folder of a sign-off run on the routed database), or else the
# flow's own extraction for both corners (ECO_SPEF)
# Sign-off extracts the slow corner with maximum and the fast one with
# minimum RC. On the flow's single extraction, the front end's ECO read three
# tag SRAM write data inputs as meeting hold by 5 ps at FF that sign-off then
# read 2.6 ps short.
proc eco_read_parasitics {} {
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(SPEF_DIR)/FF.spef
  } else {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  }
}
set_propagated_clock [all_clocks]
eco_read_parasitics
# Read the level's constraints again with the clock tree built, as sign-off
# does, so that the port budgets count from the registers' mean arrival on
# these parasitics, then the parasitics again after the SDC's loads
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics
puts "ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before"

# Note every cell's master and place, to find the nets that change, and
# every net with its pins, to find the new and changed ones
set ::eco_nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set ::eco_nets_before [$net getName] [eco_net_pins $net]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and capacitance, then setup and hold
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Remove the hold buffers of the inputs named in ECO_INPUT_HOLD
# (flow/lib/eco_input_hold.tcl, first phase), ahead of the slew repair
if {[info exists ::env(ECO_INPUT_HOLD)] && $::env(ECO_INPUT_HOLD) ne ""} {
  source $::env(PROJECT_DIR)/flow/lib/eco_input_hold.tcl
  eco_ih_remove_phase
}

# Upsize the clock buffers whose registers see a slow edge
# Sign-off holds register clock pins to 60 ps at the typical corner, which
# is about 66 ps at the slow one. The frame table's gated leaves are long.
set upsized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 58.0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  if {[string match BUF* [get_property $cell ref_name]] && [lsearch -exact $upsized [get_full_name $cell]] < 0} {
    lappend upsized [get_full_name $cell]
  }
}
# A clock buffer that is already the largest has its farther half of
# registers split off onto a new clock buffer at their centre: after the
# front end's third round a BUFx24 drove twelve registers of a frame-table
# word over 30.8 fF, and sign-off read 96.1 ps at the farthest clock pin at
# TT (14.2 ps at the driver, 31.1 ps of wire)
set clock_split 0
foreach name $upsized {
  set cell [get_cells $name]
  if {![string match BUFx24* [get_property $cell ref_name]]} {
    replace_cell $cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
  set loads {}
  set out [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    if {[$pin is_top_level_port]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  incr clock_split
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [lmap load $far {lindex $load 3}] \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]] \
    -buffer_name eco_clock_split_ -net_name eco_clock_split_net_
}
puts "ECO: [expr {[llength $upsized] - $clock_split}] clock buffers upsized, $clock_split clock nets split"

# Delay the clock of the partitions in ECO_PARTITION_CLOCK_DELAY (pairs of
# instance and buffer count), with clock buffers at the branch's end
# The top balances each partition's pin against its registers' mean clock
# on placement estimates. After the fifth round of the top laid out for
# 9a338bd, flat timing (r10-flat-5) read the far banks' port registers
# 29 to 37 ps at SS ahead of the top's registers that face them (u_bank1
# -35.5 ps and u_bank3 -37.2 ps, against 30), and most of its setup misses
# ended in u_bank3. A BUFx12f adds about 17 ps there.
if {[info exists ::env(ECO_PARTITION_CLOCK_DELAY)] && $::env(ECO_PARTITION_CLOCK_DELAY) ne ""} {
  foreach {name count} $::env(ECO_PARTITION_CLOCK_DELAY) {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} {
      error "ECO: no clock pin $name/clk"
    }
    set before_arrival [get_property $pin arrival_max_rise]
    for {set index 0} {$index < $count} {incr index} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_delay_ -net_name eco_clock_delay_net_
      [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    }
    puts [format "ECO: %d clock buffers ahead of %s, its clock from %.1f to %.1f ps" $count $name \
      $before_arrival [get_property $pin arrival_max_rise]]
  }
}

# Ask the partitions' inputs for more setup and hold than the clock's
# uncertainty (ECO_PARTITION_SETUP_MARGIN and ECO_PARTITION_HOLD_MARGIN, ps,
# on every partition's clock pin)
# A view times each input with one setup arc, which carries neither the
# derate of the partition's own input and clock paths nor the edges that
# the top gives them, so flat timing reads these paths worse than the top
# with the views: after the fifth round, -27.3 ps at SS into
# u_front/u_meta.data_wdata[138], where the top read +10.0 ps at its pin.
# Hold reads worse flat too: after the sixth round, whose clock buffers
# took about 15 ps of hold from u_bank1's inputs at FF, flat timing read -1.0 ps
# at TT into u_bank1/u_wait_queue.valid[6] from scan_in, where the top
# read +6.4 ps at FF on u_bank1's pins.
# The margins go on the pins' uncertainty for the repairs, and the pins
# take the clock's own again before the constraints are written.
set ::eco_margin_pins {}
set setup_margin [expr {[info exists ::env(ECO_PARTITION_SETUP_MARGIN)] ? $::env(ECO_PARTITION_SETUP_MARGIN) : 0}]
set hold_margin_pins [expr {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)] ? $::env(ECO_PARTITION_HOLD_MARGIN) : 0}]
if {$setup_margin > 0 || $hold_margin_pins > 0} {
  # The flow's constraints source the functional mode's, which set them
  set sdc_text ""
  foreach path [list $::env(LEVEL_SDC) $::env(LEVEL_DIR)/func.sdc] {
    if {[file exists $path]} {
      set sdc_stream [open $path r]
      append sdc_text [read $sdc_stream]
      close $sdc_stream
    }
  }
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $sdc_text -> clock_setup]
      || ![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $sdc_text -> clock_hold]} {
    error "ECO: no setup and hold uncertainty of clk in $::env(LEVEL_SDC) or its functional mode"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match rc_* [[$inst getMaster] getName]]} {
      lappend ::eco_margin_pins [get_pins [$inst getName]/clk]
    }
  }
  # A pin's uncertainty replaces the clock's for setup and hold alike
  set_clock_uncertainty -setup [expr {$clock_setup + $setup_margin}] $::eco_margin_pins
  set_clock_uncertainty -hold [expr {$clock_hold + $hold_margin_pins}] $::eco_margin_pins
  puts "ECO: setup uncertainty [expr {$clock_setup + $setup_margin}] ps and hold uncertainty\
    [expr {$clock_hold + $hold_margin_pins}] ps at [llength $::eco_margin_pins] partition clock pins,\
    setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Upsize the buffers that drive a slow edge into any input, one size at a
# time, in up to three passes
# repair_design judges nets by their estimated wires, which miss the
# detours of the routed ones, so the extracted slews pick the drivers here.
# The fifth rebuild's top took 261 buffers straight to BUFx24 in one pass:
# the larger input pins then slowed the nets ahead of them, and sign-off
# read 0.890 ns at wire29737/A, against 0.53 ns at worst before. Each pass
# now takes a driver one size up and reads the slews again, so that the
# driver ahead of an upsized buffer is judged on its new load.
set buffer_ladder {
  BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f
  BUFx6f BUFx8 BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx12f BUFx12f BUFx16f
  BUFx16f BUFx24
}
# An input of a hardened block has a limit of its own where
# ECO_BLOCK_PIN_SLEW is set (ps)
# A partition's view holds each input's setup and hold as one number, timed
# with an ideal edge at the pin, so a slow edge there slows the partition's
# input buffer unseen: on the top's eco9 u_bank3/scan_in[18] took a 196 ps
# edge, its BUFx2 input buffer then took 150.5 ps and its wire 55.2 ps, and
# flat timing read setup -88.4 ps at SS into u_wait_queue.entry_error[8]
# where the top's run with the view read -32.9 ps.
# Only a block input with less than ECO_BLOCK_PIN_SLACK (60 ps) of setup
# takes that limit: on eco9's database with the second round's model, 1,524
# of the partitions' inputs took edges over 80 ps and 20 of them had under
# 60 ps of setup (u_bank3's scan inputs among them), and the limit on all of
# them stepped up 662 buffers in one round.
proc eco_slow_drivers {limit} {
  set drivers {}
  set block_limit [expr {[info exists ::env(ECO_BLOCK_PIN_SLEW)] ? $::env(ECO_BLOCK_PIN_SLEW) : $limit}]
  set block_slack [expr {[info exists ::env(ECO_BLOCK_PIN_SLACK)] ? $::env(ECO_BLOCK_PIN_SLACK) : 60.0}]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set pin_limit $limit
    if {$block_limit < $limit && $slew >= $block_limit
        && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $block_slack} {
        set pin_limit $block_limit
      }
    }
    if {$slew < $pin_limit} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]] && !([info exists ::env(ECO_SPLIT_ANY_DRIVER)]
        && $::env(ECO_SPLIT_ANY_DRIVER) && [llength [get_pins -of_objects $cell -filter "direction == output"]] == 1
        && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock])} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  return $drivers
}
# Whether a point lies on a hardened block or an SRAM, where no buffer can
# stand
# (the blocks' boxes are read once, and widened by MARGIN database units)
proc eco_on_block {x y {margin 0}} {
  if {![info exists ::eco_block_boxes]} {
    set ::eco_block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::eco_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::eco_block_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min - $margin && $x <= $x_max + $margin && $y >= $y_min - $margin && $y <= $y_max + $margin} {
      return 1
    }
  }
  return 0
}
# The point off every block, with 2 um to spare, that lies nearest to
# halfway along either L-shaped path from (X0, Y0) to (X1, Y1), as a list
# {x y}, or an empty list where none lies between a tenth and nine tenths
# of the way
proc eco_off_block_point {x0 y0 x1 y1} {
  set margin [ord::microns_to_dbu 2.0]
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  if {$length == 0} {
    return {}
  }
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  for {set step 0} {$step <= 40} {incr step} {
    foreach sign {1 -1} {
      set t [expr {0.5 + $sign * $step * 0.01}]
      set d [expr {$t * $length}]
      # Across first, then up or down; and up or down first, then across
      foreach first {x y} {
        if {$first eq "x"} {
          set run [expr {min($d, $dx)}]
          set x [expr {round($x0 + $sx * $run)}]
          set y [expr {round($y0 + $sy * ($d - $run))}]
        } else {
          set run [expr {min($d, $dy)}]
          set y [expr {round($y0 + $sy * $run)}]
          set x [expr {round($x0 + $sx * ($d - $run))}]
        }
        if {![eco_on_block $x $y $margin]} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}
# Whether either L-shaped path from (XA, YA) to (XB, YB) keeps off every
# block, sampled every 2 um
proc eco_leg_clear {xa ya xb yb} {
  set step [ord::microns_to_dbu 2.0]
  foreach corner [list [list $xb $ya] [list $xa $yb]] {
    set clear 1
    foreach {sx sy ex ey} [list $xa $ya {*}$corner {*}$corner $xb $yb] {
      set count [expr {max(1, (abs($ex - $sx) + abs($ey - $sy)) / $step)}]
      for {set i 0} {$i <= $count} {incr i} {
        if {[eco_on_block [expr {$sx + ($ex - $sx) * $i / $count}] [expr {$sy + ($ey - $sy) * $i / $count}]]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}
# A point beside a block, off every block with 2 um to spare and inside the
# core, from which both legs, to (X0, Y0) and to (X1, Y1), keep off every
# block, with the longer leg as short as can be; an empty list where none
# serves or the detour is over ECO_AROUND_DETOUR (3) times the straight
# distance
# At twice, the nets that cross u_bank1 upright (eco9's second round:
# eco_split_133483 at (97.7, 75.1) um to wire29289 at (97.7, 194.1) um,
# 0.812 ns at its load) found no point: the way round u_bank1's right edge
# is 2.45 times the straight 119 um, and its left edge lies on the core's.
# The router takes a net whose straight route crosses a partition round
# it: on the top's eco9, scan_in[170] ran from wire33573 (95.5, 193.9 um),
# just above u_bank1, to wire29665 (134.9, 75.9 um), just below it, over
# 57.1 fF where the straight distance gives 27 fF, and sign-off read setup
# -58.5 ps and 0.909 ns of slew at wire29665/A. No point of either L lay
# off u_bank1, so no split was made.
proc eco_around_block_point {x0 y0 x1 y1} {
  eco_on_block 0 0
  set detour [expr {[info exists ::env(ECO_AROUND_DETOUR)] ? $::env(ECO_AROUND_DETOUR) : 3.0}]
  set outside [ord::microns_to_dbu 3.0]
  set step [ord::microns_to_dbu 10.0]
  set margin [ord::microns_to_dbu 2.0]
  set core [[ord::get_db_block] getCoreArea]
  set straight [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set candidates {}
  foreach box $::eco_block_boxes {
    lassign $box x_min y_min x_max y_max
    set left [expr {$x_min - $outside}]
    set right [expr {$x_max + $outside}]
    set bottom [expr {$y_min - $outside}]
    set top [expr {$y_max + $outside}]
    set points {}
    for {set x $left} {$x <= $right} {incr x $step} {
      lappend points $x $bottom $x $top
    }
    for {set y $bottom} {$y <= $top} {incr y $step} {
      lappend points $left $y $right $y
    }
    foreach {x y} $points {
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]
          || [eco_on_block $x $y $margin]} {
        continue
      }
      set first [expr {abs($x - $x0) + abs($y - $y0)}]
      set second [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$first + $second > $detour * $straight} {
        continue
      }
      lappend candidates [list [expr {max($first, $second)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate longer x y
    if {[eco_leg_clear $x0 $y0 $x $y] && [eco_leg_clear $x $y $x1 $y1]} {
      return [list $x $y]
    }
  }
  return {}
}
# A driver that is already the largest buffer, or whose own output edge is
# less than half as slow as the slowest load's (the wire, not the driver,
# makes the edge), has its farther half of loads split off onto a new
# buffer at their centre: the front end's BUFx24 (place2666) drove 42 loads
# over 65 um, 0.3202 ns at the farthest at FF against 0.32. One that drives
# a single load gets a buffer halfway to it: the fifth rebuild's top had
# BUFx24 wire buffers with 18 ps at their outputs and 0.73 to 0.89 ns at
# their single loads 160 um away. A centre on a partition or an SRAM is
# left, and counted.
set upsized 0
set split 0
set on_block 0
set off_block 0
set around_block 0
for {set pass 1} {$pass <= 3} {incr pass} {
  eco_load_new_nets
  set slow [eco_slow_drivers 290.0]
  if {![dict size $slow]} {
    break
  }
  dict for {name load_slew} $slow {
    set cell [get_cells $name]
    set ref [get_property $cell ref_name]
    # A driver that is not a buffer (ECO_SPLIT_ANY_DRIVER = 1, the bank's)
    # is split, never sized: after the bank's second round of the eighth
    # rebuild, the flop u_wait_queue.beat_data[193] drove a hold cell beside
    # it and hold8646, 42 um away round u_data6, at 0.3342 ns at SS (limit
    # 0.32); split at the channel's foot (135.6, 27.1) um, the ECO read
    # 13.9 ps at hold8646/A
    set other_driver [expr {![string match BUF* $ref]}]
    if {!$other_driver && (![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $ref -> size vt]
        || ![dict exists $buffer_ladder $size] && $size ne "BUFx24")} {
      continue
    }
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set out_slew [get_property $out slew_max]
    set wire_bound [expr {$out_slew ne "" && $out_slew < 0.5 * $load_slew}]
    if {!$other_driver && $size ne "BUFx24" && !$wire_bound} {
      set next [dict get $buffer_ladder $size]
      replace_cell $cell [lindex [get_lib_cells */${next}_ASAP7_75t_$vt] 0]
      incr upsized
      continue
    }
    set driver [sta::sta_to_db_inst $cell]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      if {[$pin is_top_level_port]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set loads [lsort -real -index 0 $loads]
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] distance x y
      set far $loads
      set at_x [expr {($x + $driver_x) / 2}]
      set at_y [expr {($y + $driver_y) / 2}]
    } else {
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      if {[llength $far] < 2 && $other_driver} {
        # Two or three loads: the farthest alone takes a buffer halfway
        lassign [lindex $loads end] distance x y
        set far [list [lindex $loads end]]
        set at_x [expr {($x + $driver_x) / 2}]
        set at_y [expr {($y + $driver_y) / 2}]
      } elseif {[llength $far] < 2} {
        continue
      } else {
        set sum_x 0
        set sum_y 0
        foreach load $far {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        set at_x [expr {$sum_x / [llength $far]}]
        set at_y [expr {$sum_y / [llength $far]}]
      }
    }
    # A net whose farthest load lies more than twice as far from its driver
    # as any other, and whose far half's centre lies on a block, has that
    # load alone split off at the point off the blocks nearest halfway along
    # the route's likely L shape (ECO_SPLIT_OFF_BLOCK = 1): on the bank's
    # routed database of the eighth rebuild, clknet_1_1__leaf_clk drove four
    # leaf buffers within 45 um of its driver and, 169 um away up the
    # channel between u_data2 and u_data3, clkbuf_sram_1, whose input
    # sign-off read at 0.3635 ns at SS (limit 0.32); the centre of the far
    # half lay on u_data6, so the split was left in every round
    if {[eco_on_block $at_x $at_y] && [llength $loads] >= 2 && [info exists ::env(ECO_SPLIT_OFF_BLOCK)]
        && $::env(ECO_SPLIT_OFF_BLOCK)} {
      set last [lindex $loads end]
      if {[lindex $last 0] > 2 * [lindex $loads end-1 0]} {
        lassign $last distance x y
        set point [eco_off_block_point $driver_x $driver_y $x $y]
        if {[llength $point]} {
          lassign $point at_x at_y
          set far [list $last]
          incr off_block
        }
      }
    }
    # A single load whose halfway point lies on a block takes the buffer at
    # the point off the blocks nearest to halfway along the route's likely
    # L shape (ECO_SPLIT_OFF_BLOCK = 1): the fifth rebuild's top left 167
    # splits, and sign-off read 0.884 ns at wire29729/A, whose BUFx2 driver
    # in the hub reached its load below u_bank1 over 274 um, 150 of them
    # on M2
    if {[eco_on_block $at_x $at_y] && [llength $loads] == 1 && [info exists ::env(ECO_SPLIT_OFF_BLOCK)]
        && $::env(ECO_SPLIT_OFF_BLOCK)} {
      set point [eco_off_block_point $driver_x $driver_y $x $y]
      if {[llength $point]} {
        lassign $point at_x at_y
        incr off_block
      } elseif {[info exists ::env(ECO_SPLIT_AROUND_BLOCK)] && $::env(ECO_SPLIT_AROUND_BLOCK)} {
        # Else beside the block that the route goes round
        # (ECO_SPLIT_AROUND_BLOCK = 1)
        set point [eco_around_block_point $driver_x $driver_y $x $y]
        if {[llength $point]} {
          lassign $point at_x at_y
          incr around_block
        }
      }
    }
    if {[eco_on_block $at_x $at_y]} {
      incr on_block
      continue
    }
    incr split
    set index [eco_free_index eco_split_ eco_split_net_]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $far {lindex $load 3}] \
      -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
  }
  puts "ECO: slew pass $pass, [dict size $slow] slow drivers"
}
puts "ECO: $upsized signal buffer steps up, $split nets split ($off_block of them off a block, away from\
  halfway, $around_block beside a block that the route goes round), $on_block splits left for a centre on a block"
# Move port registers far from the port registers' mean clock to leaves
# nearer it
# (ECO_PORT_CLOCKS = 0 leaves them)
set ::eco_port_clock_moves {}
if {![info exists ::env(ECO_PORT_CLOCKS)] || $::env(ECO_PORT_CLOCKS)} {
  source $::env(PROJECT_DIR)/flow/lib/eco_port_clocks.tcl
} else {
  puts "ECO: port registers' clocks left as built (ECO_PORT_CLOCKS = 0)"
}

# Bring the port registers, gated ones too, within the port skew limit
# (ECO_PORT_SKEW = 1)
if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW)} {
  source $::env(PROJECT_DIR)/flow/lib/eco_port_skew.tcl
}

# Delay the clock of early registers that miss setup, where their own
# paths leave room (ECO_USEFUL_SKEW = 1)
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
  source $::env(PROJECT_DIR)/flow/lib/eco_useful_skew.tcl
}

set timing_args [expr {[info exists ::env(ECO_TIMING_ARGS)] ? $::env(ECO_TIMING_ARGS) : {}}]
# The delay cells serve hold repair only. With them free, repair_design
# took HB1xp67 as a wire buffer on 34 of the bank's nets, and one drove a
# hold buffer's input at 0.596 ns (the limit is 0.32).
set_dont_use [get_lib_cells HB*]
eco_load_new_nets
repair_design -slew_margin 10 -cap_margin 10
# Once more with the loads of the wire buffers that it made
eco_load_new_nets
repair_design -slew_margin 10 -cap_margin 10
eco_load_new_nets
# Rebuild the hold delay of the inputs named in ECO_INPUT_HOLD
# (flow/lib/eco_input_hold.tcl, second phase), ahead of setup and hold
# repair, which then find that cone met
if {[info exists ::env(ECO_INPUT_HOLD)] && $::env(ECO_INPUT_HOLD) ne ""} {
  eco_ih_chain_phase
}
# Repair setup with 10 ps to spare
# After a repair to 0 on the final report's extraction, sign-off read the
# front end's worst input path 5 ps worse (-1.3 ps).
repair_timing -setup -setup_margin 10 -skip_last_gasp {*}$timing_args
# Repair hold to 8 ps
# The sign-off tool's notes (signoff help closing) give hold inside a
# block 4 to 6 ps worse in flat timing than in the block alone (the top's
# clock and drive at its ports).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
# Hold repair keeps setup: with -allow_setup_violations and a 10 ps margin
# it took the front end's req_valid to u_split.req_ready to -111.3 ps at SS,
# and the bank's scan inputs to -179.7 ps through five delay cells.
eco_load_new_nets
# The delay cells take part unless ECO_HOLD_DELAY_CELLS is 0, as at the
# top, whose own flow repairs hold with buffers: an HB4xp67 takes about 102 ps
# at SS for 34 ps at FF, a BUFx2 about 28 for 12, and the fill broadcast's
# AXI read-data inputs have a narrow window between them (on eco9's second
# round, as a preview with the wire model: setup -19.6 ps and hold -13.1 ps
# with the delay cells, -17.8 ps and +8.0 ps with buffers alone)
set hold_delay_cells [expr {![info exists ::env(ECO_HOLD_DELAY_CELLS)] || $::env(ECO_HOLD_DELAY_CELLS)}]
if {$hold_delay_cells} {
  unset_dont_use [get_lib_cells HB*]
}
repair_timing -hold -hold_margin $hold_margin {*}$timing_args
eco_load_new_nets

# Mend the endpoints that hold repair left, each with one delay cell ahead
# of its pin where setup has room for it (repair_timing -hold can leave a
# few endpoints, RSZ-0064)
# An SRAM's inputs get the delay cell below a margin of their own
# (ECO_SRAM_HOLD_MARGIN, 20 ps): the front end's three tag SRAM write data
# inputs read +9 ps here and -2.2 ps at sign-off after the step's routing,
# with sign-off's own parasitics read here
set sram_hold_margin [expr {[info exists ::env(ECO_SRAM_HOLD_MARGIN)] ? $::env(ECO_SRAM_HOLD_MARGIN) : 20.0}]
set mended 0
# The pins and slacks are read first: a netlist change, or a query that
# updates the search (a pin's setup slack), frees the path ends
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $sram_hold_margin] {
  lappend hold_ends [get_full_name [[$path path] pin]] [sta::time_sta_ui [$path slack]]
}
# A pin takes the delay cell only where setup keeps room for it: 100 ps,
# or at an SRAM pin ECO_SRAM_SETUP_FLOOR where a level sets it. Each SRAM
# pin left out is printed.
set sram_setup_floor [expr {[info exists ::env(ECO_SRAM_SETUP_FLOOR)] ? $::env(ECO_SRAM_SETUP_FLOOR) : 100.0}]
set hold_pins {}
foreach {name slack} $hold_ends {
  set pin [get_pins $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set at_sram [string match fakeram* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
  set setup_floor [expr {$at_sram ? $sram_setup_floor : 100.0}]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack eq "" || $setup_slack < $setup_floor} {
    if {$at_sram} {
      puts "ECO: SRAM pin $name left without a delay cell: hold [format %.1f $slack] ps, setup $setup_slack ps"
    }
    continue
  }
  if {$slack >= 0.0 && !$at_sram} {
    continue
  }
  lappend hold_pins $name
}
foreach name $hold_pins {
  set pin [get_pins $name]
  # At the pin itself, which on an SRAM lies on its edge, far from its origin
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    lassign $location x y
  }
  incr mended
  set index [eco_free_index eco_hold_ eco_hold_net_]
  insert_buffer -buffer_cell [expr {$hold_delay_cells ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}
puts "ECO: $mended hold endpoints mended with a delay cell"
puts "ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after the mended endpoints"

# Step down the delay cells on paths that miss setup, where every hold end
# behind the cell keeps the hold margin
# Hold repair sizes its delay cells on estimated wires and at both corners
# at once. The bank's fill data inputs of the fifth rebuild carried two
# HB4xp67 each, 106 to 115 ps at SS, for hold that read +36.7 ps at FF
# with both in place (34 to 38 ps each there), and sign-off read setup 9.3 ps
# short at SS on them. Each delay cell on a path within 10 ps of setup
# steps down (HB4 to HB3, HB2, HB1, then a BUFx2) while the hold ends
# behind it keep the margin, and goes back one step where they do not.
# The bank's third round mended three tag SRAM address pins with an
# HB1xp67 that took 85.5 ps at SS into the pin, and sign-off read setup
# -11.5 ps there.
set hb_ladder {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2}
# Each delay cell with the ends of the paths found through it
set delay_cells [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0] {
  set end [get_full_name [[$path path] pin]]
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [$pin instance]
    if {[string match HB* [get_property $cell ref_name]]} {
      dict lappend delay_cells [get_full_name $cell] $end
    }
  }
}
# A cell is judged on the hold ends in its fan-out and on those path ends.
# One whose hold cannot be read at any end is left: on the fifth rebuild's
# top a delay cell whose fan-out reached only a partition's pin stepped
# down twice unread, and the ECO's hold went from -3.7 to -12.2 ps.
set trimmed 0
set unread 0
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set trim_masters [dict create]
dict for {name path_ends} $delay_cells {
  set cell [get_cells $name]
  set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
  if {[llength $ends] > 64} {
    continue
  }
  foreach end [lsort -unique $path_ends] {
    lappend ends [get_pins $end]
  }
  set readable 0
  foreach end $ends {
    if {[get_property $end slack_min] ne ""} {
      set readable 1
    }
  }
  if {!$readable} {
    incr unread
    continue
  }
  while {[regexp {^(HB[0-9]xp67)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size vt]
         && [dict exists $hb_ladder $size]} {
    if {![dict exists $trim_masters $name]} {
      dict set trim_masters $name ${size}_ASAP7_75t_$vt
    }
    replace_cell $cell [lindex [get_lib_cells */[dict get $hb_ladder $size]_ASAP7_75t_$vt] 0]
    set worst_hold ""
    foreach end $ends {
      set slack [get_property $end slack_min]
      if {$slack ne "" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
    if {$worst_hold eq "" || $worst_hold < $hold_margin} {
      replace_cell $cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      break
    }
    incr trimmed
  }
}
# The design's worst hold may not fall below its value before the step, or
# the hold margin: where it does, every cell goes back to its own master
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < $hold_before && $hold_after < $hold_margin} {
  dict for {name master} $trim_masters {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  puts "ECO: delay cells put back, hold [format %.1f $hold_after] ps after the step against [format %.1f $hold_before] ps before"
  set trimmed 0
}
puts "ECO: [dict size $delay_cells] delay cells on paths within 10 ps of setup, $trimmed steps down, $unread left with no hold end read"
puts "ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after repair"

# Put each new delay cell next to its loads (ECO_DELAY_AT_LOADS = 1)
# Hold repair places its delay cells at the driver, and times their output
# nets with no wire, since sign-off's extraction has none for a new net
# (EST-0027), while the driver's own net keeps its extracted wire. The
# fifth rebuild's top took an HB4xp67 (hold33597) next to the axi_rid[12]
# port, 115 um from its load: routed, it drove 11.8 fF in 199.5 ps at SS,
# and sign-off read setup -100.3 ps on 14 endpoints. Next to its loads the
# cell drives the short net that the repair timed, and the long wire stays
# with the driver that the repair timed on it. A chain of new delay cells
# goes to the loads at its end; a cell whose loads' centre lies on a block
# stays.
proc eco_final_loads {inst before depth} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst || [$load getIoType] ne "INPUT"} {
        continue
      }
      if {$depth > 0 && ![dict exists $before [$other getName]] && [string match HB* [[$other getMaster] getName]]} {
        lappend points {*}[eco_final_loads $other $before [expr {$depth - 1}]]
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [$other getLocation] x y
      }
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
if {[info exists ::env(ECO_DELAY_AT_LOADS)] && $::env(ECO_DELAY_AT_LOADS)} {
  set moved 0
  set stayed 0
  set reach [ord::microns_to_dbu 10.0]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set points [eco_final_loads $inst $before 8]
    if {![llength $points]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set at_x [expr {$sum_x / [llength $points]}]
    set at_y [expr {$sum_y / [llength $points]}]
    lassign [$inst getLocation] x y
    if {abs($at_x - $x) + abs($at_y - $y) < $reach} {
      continue
    }
    if {[eco_on_block $at_x $at_y]} {
      incr stayed
      continue
    }
    $inst setLocation $at_x $at_y
    incr moved
  }
  puts "ECO: $moved delay cells moved next to their loads, $stayed left where their loads' centre lies on a block"
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_load_new_nets
puts "ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps placed, with the new nets' wire loads"
# The worst ends left, to read the causes from the log
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# A preview of the edits (ECO_PREVIEW = 1): every net's parasitics
# estimated from the placement, the worst slacks and slews, and no route
if {[info exists ::env(ECO_PREVIEW)] && $::env(ECO_PREVIEW)} {
  estimate_parasitics -placement
  puts "ECO preview: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on estimated wires"
  report_check_types -max_slew -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  foreach pattern {hold33597 wire29729} {
    foreach cell [get_cells -quiet $pattern] {
      report_checks -path_delay max -through [get_pins -of_objects $cell -filter "direction == output"] -format full_clock_expanded
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/6_eco_preview.odb
  exit
}

# Drop the wires of every net whose pins changed or moved, and of the
# cells within 0.5 um of them in their row, whose pins lose their access
# otherwise
set touched {}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend touched $inst
}
set reach [ord::microns_to_dbu 0.5]
set changed {}
set keep_neighbour_clocks [expr {![info exists ::env(ECO_KEEP_NEIGHBOUR_CLOCKS)] || $::env(ECO_KEEP_NEIGHBOUR_CLOCKS)}]
set kept_clocks 0
foreach inst $touched {
  set box [$inst getBBox]
  set group [list $inst]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
      lappend group $neighbour
    }
  }
  foreach member $group {
    foreach iterm [$member getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      # A neighbour's clock net keeps its wires (ECO_KEEP_NEIGHBOUR_CLOCKS,
      # 1 unless set to 0). Routed again, such nets took detours: the sixth
      # rebuild's front end left its last round with a BUFx24 leaf
      # (clkbuf_split_72, 19 registers) at 65.9 ps on its clock pins at TT
      # against 60, which the round's own timing had read under its 58 ps
      # repair threshold at SS, and the fifth rebuild's top went from 49.2
      # to 50.5 ps of port skew with no port register's clock changed.
      if {$member ne $inst && $keep_neighbour_clocks && [$net getSigType] eq "CLOCK"} {
        incr kept_clocks
        continue
      }
      dict set changed [$net getName] $net
    }
  }
}
foreach {name old_net new_net} $::eco_port_clock_moves {
  foreach net_name [list $old_net $new_net] {
    dict set changed $net_name [$block findNet $net_name]
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [$block getInsts]] cells, [dict size $changed] nets to route again,\
  $kept_clocks clock pins of neighbours left on their wires"
global_route -end_incremental

# Route the changed nets, then fill and connect the supplies
# The router can stop with DRT-1231 on a pin next to a changed cell whose
# own net was not touched. With ECO_ROUTE_AGAIN = 1 that net's wires are
# dropped too, and the route runs again, up to three times; by default the
# route stops there and the reroute stage routes every net again.
# The route stops after ECO_DROUTE_END_ITER passes (24): after a restart on
# DRT-1231 the bank's first round of the sixth rebuild held 2,687
# violations from its tenth pass to its 64th (31 minutes), and the fifth
# rebuild's 6,090; the nets left with violations are routed again from
# scratch below.
set end_iter [expr {[info exists ::env(ECO_DROUTE_END_ITER)] ? $::env(ECO_DROUTE_END_ITER) : 24}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $::env(RESULTS_DIR)/eco_route_restarted
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 -droute_end_iter $end_iter} message]} {
    break
  }
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 3 || ![llength $pins]} {
    error $message
  }
  set pin_name [lindex $pins end]
  # Every route that ran again here held its violations (below), so by
  # default (ECO_ROUTE_AGAIN = 0) the route stops at the first DRT-1231 and
  # leaves a mark, on which the reroute stage routes every net again from
  # its guides in a session of its own (flow/lib/eco_reroute.tcl)
  if {![info exists ::env(ECO_ROUTE_AGAIN)] || !$::env(ECO_ROUTE_AGAIN)} {
    puts "ECO: the route stopped at $pin_name (DRT-1231); every net is routed again in the reroute stage"
    close [open $::env(RESULTS_DIR)/eco_route_restarted w]
    break
  }
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  puts "ECO: attempt $attempt stopped at $pin_name, net [$net getName] is routed again"
  close [open $::env(RESULTS_DIR)/eco_route_restarted w]
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
# The nets that the router left with violations are routed again in a
# session of their own (flow/lib/eco_reroute.tcl, make's stage after this
# one): run here, in the router's own session, the sixth rebuild's bank
# came back to the same 2,687 violations twice and the top to the same 445,
# where the fifth rebuild's top, in a new session, went from 288 to none.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Give the partitions' clock pins the clock's uncertainty again
if {[llength $::eco_margin_pins]} {
  unset_clock_uncertainty -setup -hold $::eco_margin_pins
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_strip_net_loads $::env(RESULTS_DIR)/6_1_fill.sdc
