# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set column [ord::microns_to_dbu $::env(SCAN_COLUMN_UM)]
set max_length 300

# Chains of a level may start above scan_in[0], and each clock domain may
# have chains of its own (SCAN_DOMAINS: root port and chain count, in order)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set domain_chains [expr {[info exists ::env(SCAN_DOMAINS)] ? $::env(SCAN_DOMAINS) : [list * $chain_count]}]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set steps 0} {$steps < 64 && $net ne "NULL"} {incr steps} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set source [$input getNet]
          }
        }
      }
    }
    set net $source
  }
  return ""
}

# Collect the scan flops by clock branch, with their places
# Neighbours in a chain then share a clock gate, so the tree's skew between
# gated and free branches does not become hold repair on the SI pins.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend branches [$clock_net getName] [list $x $y $inst]
}

# Order each branch along columns, up one and down the next
proc serpentine {members column} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set lane [expr {$x / $column}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$y : $y}] $inst]
  }
  return [lsort -command {apply {{a b} {
    set by_lane [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_lane != 0 ? $by_lane : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed]
}

# Chain each domain's branches from left to right by their centre
set domain_order {}
set domain_members [dict create]
foreach {root count} $domain_chains {
  lappend domain_order $root
  dict set domain_members $root {}
}
dict for {net members} $branches {
  set root [clock_root [$block findNet $net]]
  set domain [expr {[lsearch -exact $domain_order $root] >= 0 ? $root : "*"}]
  if {![dict exists $domain_members $domain]} {
    utl::error FLW 902 "Scan stitch: clock branch $net comes from $root, which SCAN_DOMAINS does not name"
  }
  set centre [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
  dict lappend domain_members $domain [list [expr {$centre / [llength $members]}] $members]
}
set plan {}
set chain_domain [dict create]
set chain $first_chain
foreach {root count} $domain_chains {
  set ordered {}
  foreach branch [lsort -real -index 0 [dict get $domain_members $root]] {
    foreach entry [serpentine [lindex $branch 1] $column] {
      lappend ordered [lindex $entry 2]
    }
  }
  set flop_count [llength $ordered]
  if {$flop_count > $count * $max_length} {
    utl::error FLW 901 "Scan stitch: $flop_count flops of $root do not fit $count chains of $max_length"
  }
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$flop_count / $count + ($index < $flop_count % $count)}]
    lappend plan $chain [lrange $ordered $start [expr {$start + $length - 1}]]
    dict set chain_domain $chain $root
    incr start $length
    incr chain
  }
  puts "Scan stitch: $flop_count flops of clock $root in $count chains"
}
puts "Scan stitch: [dict size $branches] clock branches"

# Move each chain's ends next to its scan ports
# A chain that ends deep in the block keeps a long functional path to
# scan_out, and its last flop often hangs on a late gated leaf, which shows
# as port skew. The flop nearest each port, preferring those clocked
# straight from the port's clock net, takes the chain's end.
proc port_place {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# A chain's end is the nearest flop clocked straight from the port's clock
# net, and a gated flop only where the domain has no free one left
# With a 40 um penalty on gated flops, a gated wait queue entry still took
# a bank chain's head; its late clock made the scan input miss hold, and
# the delay cells that mended it broke setup (-179.7 ps at SS).
# A synchroniser's first stage (rc_sync's meta, rc_reset_sync's stage)
# ends no chain: on the second rebuild a top chain ended on
# u_reg_core.u_req_sync.meta, and sign-off's crossings check failed it,
# since that stage must feed one flip-flop of its own clock and nothing else
proc sync_first_stage {inst} {
  return [regexp {(^|\.)u_[a-z_]*sync\.(meta|stage)(\$|$)} [$inst getName]]
}

proc nearest_flop {chains domains domain used place} {
  lassign $place px py
  foreach want_ungated {1 0} {
    set best ""
    set best_cost 0
    foreach {chain members} $chains {
      if {[dict get $domains $chain] ne $domain} {
        continue
      }
      foreach inst $members {
        if {[dict exists $used $inst] || [ungated $inst] != $want_ungated || [sync_first_stage $inst]} {
          continue
        }
        set box [$inst getBBox]
        set cost [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

set ends [dict create]
set used [dict create]
foreach {chain members} $plan {
  foreach side {in out} {
    set place [port_place $block "scan_${side}\[$chain\]"]
    set flop [nearest_flop $plan $chain_domain [dict get $chain_domain $chain] $used $place]
    dict set used $flop 1
    dict set ends $chain $side $flop
  }
}
set reordered {}
foreach {chain members} $plan {
  set head [dict get $ends $chain in]
  set tail [dict get $ends $chain out]
  set body {}
  foreach inst $members {
    if {![dict exists $used $inst]} {
      lappend body $inst
    }
  }
  lappend reordered $chain [list $head {*}$body $tail]
}
set plan {}
foreach {chain members} $reordered {
  if {[llength $members] > $max_length} {
    utl::error FLW 903 "Scan stitch: chain $chain has [llength $members] flops after moving its ends"
  }
  lappend plan $chain $members
}

# Insert a buffer between a port and the chain
proc scan_port_buffer {block port_net inner_net name from_port} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  if {$from_port} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set bterm [lindex [$port_net getBTerms] 0]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove the tie cell, and any port buffer after it, that held an output port
proc scan_port_release {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    $iterm disconnect
    if {[string match BUF* $master_name]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
        scan_port_release $input_net
        if {[llength [$input_net getITerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
    } elseif {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch each chain from its scan_in port to its scan_out port
set total 0
foreach {chain members} $plan {
  set length [llength $members]
  incr total $length
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [odb::dbNet_create $block scan_head_$chain]
  scan_port_buffer $block $in_net $head scan_in_buffer_$chain 1
  set previous $head
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  scan_port_release $out_net
  scan_port_buffer $block $out_net $previous scan_out_buffer_$chain 0
  puts "Scan stitch: chain $chain has $length flops"
}
puts "Scan stitch: $total flops in [expr {[llength $plan] / 2}] chains"
