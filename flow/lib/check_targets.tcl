# Floorplan and scan target check

# Usage: LEVEL=rc_bank ODB=... STAGE=place openroad -no_init -exit flow/lib/check_targets.tcl
# The level's targets come from flow/LEVEL/targets.tcl, and the routing
# layers from flow/LEVEL/config.mk and signoff/LEVEL.limits.toml.

set level $::env(LEVEL)
set project [file normalize [file join [file dirname [info script]] .. ..]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the targets and the database
source [file join $project flow $level targets.tcl]
foreach lef $extra_lefs {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL no block in $::env(ODB)"
  exit 1
}
puts "check: $level, $::env(ODB), stage $stage"

# Classify instances
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*DECAP*" [$master getName]]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Check utilization against the target band of this stage
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach area $blocked_areas {
  set core_area [expr {$core_area - $area}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells over %.0f um2 free)" $utilization $cell_area $free_area]
if {[llength $utilization_band] == 0} {
  puts "note utilization $figure, no target at this level"
} else {
  lassign [dict get $utilization_band $stage] low high
  if {$utilization < $low || $utilization > $high} {
    fail "utilization $figure, outside $low to $high% at $stage"
  } else {
    pass "utilization $figure, within $low to $high% at $stage"
  }
}

# Check the SLVT share of the cells, taps and fill aside
set slvt 0
set counted 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr counted
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
set figure [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $counted]
if {$counted == 0} {
  fail "SLVT share: no cells counted"
} elseif {$share > 28.0} {
  fail "$figure, over 28%"
} else {
  pass "$figure, at most 28%"
}

# Check the plain channels between neighbouring macros
foreach rule $channels {
  lassign $rule left_name right_name
  set left_inst [$block findInst $left_name]
  set right_inst [$block findInst $right_name]
  if {$left_inst eq "NULL" || $right_inst eq "NULL"} {
    fail "channel $left_name to $right_name: instance missing"
    continue
  }
  set gap [expr {[um [[$right_inst getBBox] xMin]] - [um [[$left_inst getBBox] xMax]]}]
  if {$gap < 0 || $gap > $channel_max} {
    fail "channel $left_name to $right_name is [format %.2f $gap] um, limit $channel_max"
  } else {
    pass "channel $left_name to $right_name is [format %.2f $gap] um (limit $channel_max)"
  }
}

# Check macro orientation
foreach rule $macro_orientations {
  lassign $rule pattern orientation
  set matched 0
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr matched
    if {[$inst getOrient] ne $orientation} {
      fail "macro [$inst getName] is [$inst getOrient], expected $orientation"
    }
  }
  if {$matched == 0} {
    fail "macro pattern $pattern matches nothing"
  } else {
    pass "$matched macros $pattern are $orientation"
  }
}

# Check macro order along x
foreach rule $macro_order {
  lassign $rule left_pattern right_pattern
  set left_max -1e9
  set right_min 1e9
  set matched 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[string match $left_pattern [$inst getName]]} {
      set left_max [expr {max($left_max, [um [$box xMax]])}]
      incr matched
    }
    if {[string match $right_pattern [$inst getName]]} {
      set right_min [expr {min($right_min, [um [$box xMin]])}]
      incr matched
    }
  }
  if {$matched == 0 || $left_max > $right_min} {
    fail "macros $left_pattern do not all lie left of $right_pattern ($left_max > $right_min um)"
  } else {
    pass "macros $left_pattern lie left of $right_pattern"
  }
}

# Check the keep-outs around macros
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x}]
  set y0 [expr {[um [$box yMin]] - $halo_y}]
  set x1 [expr {[um [$box xMax]] + $halo_x}]
  set y1 [expr {[um [$box yMax]] + $halo_y}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[um [$cbox xMax]] > $x0 + 1e-3 && [um [$cbox xMin]] < $x1 - 1e-3 &&
        [um [$cbox yMax]] > $y0 + 1e-3 && [um [$cbox yMin]] < $y1 - 1e-3} {
      lappend intruders "[$cell getName] near [$inst getName]"
    }
  }
}
foreach rule $keepouts {
  if {$rule eq "notch"} {
    set rule [list notch [expr {[um [$die xMax]] / 2}] [um [$die yMin]] [um [$die xMax]] [expr {[um [$die yMax]] / 2}]]
  }
  lassign $rule name x0 y0 x1 y1
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[um [$cbox xMax]] > $x0 + 1e-3 && [um [$cbox xMin]] < $x1 - 1e-3 &&
        [um [$cbox yMax]] > $y0 + 1e-3 && [um [$cbox yMin]] < $y1 - 1e-3} {
      lappend intruders "[$cell getName] in $name"
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells in keep-outs: [lrange $intruders 0 4]"
} else {
  pass "no cell in the macro halos ($halo_x x $halo_y um) or [llength $keepouts] keep-outs"
}

# Check pin sides
proc pin_center {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
                 [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
  }
  return {}
}
proc edge_box {rule die} {
  if {[llength $rule] != 2} {
    return $rule
  }
  lassign $rule pattern edge
  set x0 [um [$die xMin]]
  set y0 [um [$die yMin]]
  set x1 [um [$die xMax]]
  set y1 [um [$die yMax]]
  switch $edge {
    left {return [list $pattern $x0 $y0 $x0 $y1]}
    right {return [list $pattern $x1 $y0 $x1 $y1]}
    bottom {return [list $pattern $x0 $y0 $x1 $y0]}
    top {return [list $pattern $x0 $y1 $x1 $y1]}
    notch_horizontal {return [list $pattern [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x1 [expr {($y0 + $y1) / 2}]]}
    notch_vertical {return [list $pattern [expr {($x0 + $x1) / 2}] $y0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]}
  }
  error "unknown edge $edge"
}
set pin_rules_used [dict create]
set unplaced 0
set misplaced {}
set unmatched_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set center [pin_center $bterm]
  if {$center eq ""} {
    incr unplaced
    continue
  }
  lassign $center x y
  set rule_found 0
  foreach rule $pin_sides {
    lassign [edge_box $rule $die] pattern x0 y0 x1 y1
    if {![string match $pattern $name]} {
      continue
    }
    set rule_found 1
    dict incr pin_rules_used $pattern
    if {$x < $x0 - 0.5 || $x > $x1 + 0.5 || $y < $y0 - 0.5 || $y > $y1 + 0.5} {
      lappend misplaced "$name at ([format %.2f $x], [format %.2f $y])"
    }
    break
  }
  if {!$rule_found} {
    lappend unmatched_pins $name
  }
}
if {$unplaced > 0} {
  fail "$unplaced pins have no shape"
}
if {[llength $unmatched_pins] > 0} {
  fail "[llength $unmatched_pins] pins match no side rule: [lrange $unmatched_pins 0 4]"
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 4]"
}
foreach rule $pin_sides {
  set pattern [lindex $rule 0]
  if {![dict exists $pin_rules_used $pattern]} {
    fail "pin rule $pattern matches nothing"
  }
}
if {$unplaced == 0 && [llength $unmatched_pins] == 0 && [llength $misplaced] == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# Trace the scan chains from scan_in to scan_out
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc clock_root {net} {
  for {set steps 0} {$steps < 64 && $net ne "NULL"} {incr steps} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set source ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {CLK A}} {
        set source [$iterm getNet]
      }
    }
    if {$source eq ""} {
      return "cell:[$driver getName]"
    }
    set net $source
  }
  return "unresolved"
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# Find the next scan flop or the chain's output port behind a net, through
# buffers and inverters that repair may have put on the chain
proc next_on_chain {net port_name depth} {
  global scan_in_pin scan_flop_master chain_buffer_masters
  set frontier [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port_name} {
          return [list port $bterm]
        }
      }
      foreach load [next_loads $current] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq $scan_in_pin && [string match $scan_flop_master $master]} {
          return [list flop $inst]
        }
        foreach buffer_pattern $chain_buffer_masters {
          if {[string match $buffer_pattern $master]} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
              lappend following $out
            }
          }
        }
      }
    }
    set frontier $following
  }
  return [list none {}]
}
set scan_flops 0
foreach inst $cells {
  if {[string match $scan_flop_master [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
set longest 0
set chain_count 0
set seen [dict create]
for {set chain $first_chain} {$chain < $chain_total} {incr chain} {
  if {[lsearch -exact $unstitched_chains $chain] >= 0} {
    continue
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [next_on_chain $net "scan_out\[$chain\]" 16] kind found
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    set flop $found
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain: [$flop getName] is on two chains"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {[lsearch -exact $domains $root] < 0} {
      lappend domains $root
    }
    set net [output_net $flop]
  }
  if {!$ended} {
    fail "chain $chain: does not reach scan_out\[$chain\] after $length flops"
    continue
  }
  incr chain_count
  incr traced $length
  set longest [expr {max($longest, $length)}]
  if {$length > $max_chain} {
    fail "chain $chain: $length flops, more than $max_chain"
  }
  if {$length == 0} {
    fail "chain $chain: no flop"
  }
  if {[llength $domains] != 1} {
    fail "chain $chain: clocked from [llength $domains] roots: [lrange $domains 0 3]"
  }
}
if {$traced != $scan_flops} {
  fail "chains hold $traced flops, the design has $scan_flops scan flops"
} else {
  pass "$chain_count chains hold all $scan_flops scan flops, longest $longest (limit $max_chain)"
}

# Check the routing layers against the locked limits
set config [read [open [file join $project flow $level config.mk]]]
set partition_settings [read [open [file join $project flow lib partition.mk]]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer] &&
    ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $partition_settings -> max_layer]} {
  fail "no MAX_ROUTING_LAYER in the flow settings"
  set max_layer ""
}
set limits [read [open [file join $project signoff $level.limits.toml]]]
if {![regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> locked_layer]} {
  fail "no [routing] top_layer in the locked limits"
} elseif {$max_layer ne $locked_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, the limit is $locked_layer"
} else {
  pass "signals route up to $max_layer, as the limit"
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all targets met"
