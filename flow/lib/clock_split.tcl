# Clock net split

# Move the far loads of slow clock nets behind a buffer of their own
# A tree node that fans out to leaf buffers across the block leaves a long
# net, whose far loads see a slow edge once it is routed. The loads beyond
# the median distance from the driver move to a new buffer halfway to their
# centre, on every net fed by a good edge that gives a register an edge
# slower than the first figure of CLOCK_SPLIT_SLEW_PS, or any other load one
# slower than the second, with the wires estimated. One round is made, since
# the timer does not see the new buffers until the next session. With
# CLOCK_SPLIT_ACROSS_MACROS, a net whose loads lie on both sides of an SRAM
# is split as well, whatever its estimate.
set block [ord::get_db_block]
lassign $::env(CLOCK_SPLIT_SLEW_PS) register_limit buffer_limit
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
estimate_parasitics -placement

# Find the SRAMs that a clock net may have to route around
set across [expr {[info exists ::env(CLOCK_SPLIT_ACROSS_MACROS)] && $::env(CLOCK_SPLIT_ACROSS_MACROS)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set overlap [ord::microns_to_dbu 3.0]

set slow {}
set straddling {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }

  # Split a net whose loads lie on both sides of an SRAM
  # Its wires go around the SRAM, which the estimate does not see. A frame
  # table leaf of the front end that spanned the tag SRAMs read 20 ps with
  # estimated wires and 122 ps once routed.
  if {$across} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] >= 4} {
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      foreach macro $macro_boxes {
        if {min([lindex $box 2], [$macro xMax]) - max([lindex $box 0], [$macro xMin]) > $overlap
            && min([lindex $box 3], [$macro yMax]) - max([lindex $box 1], [$macro yMin]) > $overlap} {
          lappend straddling $net
          break
        }
      }
      if {[lsearch -exact $straddling $net] >= 0} {
        continue
      }
    }
  }
  set over 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {[llength $pin] ? [get_property $pin slew_max] : ""}]
    set limit [expr {[[[$iterm getInst] getMaster] isSequential] ? $register_limit : $buffer_limit}]
    if {$slew ne "" && $slew > $limit} {
      set over 1
    }
  }
  if {$count < 2 || !$over} {
    continue
  }

  # Leave a net whose driver already sees a slow edge to the net ahead
  set driver [[$net getFirstOutput] getInst]
  set feed 0.0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set feed [get_property $pin slew_max]
      }
    }
  }
  if {$feed <= $buffer_limit} {
    lappend slow $net
  }
}

set moves {}

# Give the loads of a straddling net on the far side of the SRAM a buffer of
# their own at their centre: the loads are split in two groups around the
# pair farthest apart, and the group farther from the driver moves
foreach net $straddling {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set first [lindex $loads 0]
  set second $first
  set widest -1
  foreach a $loads {
    foreach b $loads {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $widest} {
        set widest $distance
        set first $a
        set second $b
      }
    }
  }
  if {$widest <= 0} {
    continue
  }
  set groups [dict create 0 {} 1 {}]
  foreach load $loads {
    set to_first [expr {abs([lindex $load 0] - [lindex $first 0]) + abs([lindex $load 1] - [lindex $first 1])}]
    set to_second [expr {abs([lindex $load 0] - [lindex $second 0]) + abs([lindex $load 1] - [lindex $second 1])}]
    dict lappend groups [expr {$to_first <= $to_second ? 0 : 1}] $load
  }
  set centres {}
  foreach key {0 1} {
    set members [dict get $groups $key]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set far [expr {[lindex $centres 0 2] > [lindex $centres 1 2] ? 0 : 1}]
  lassign [lindex $centres $far] x y
  lappend moves [list $net [dict get $groups $far] $x $y]
}

# Give the far half of the loads of a slow net a buffer halfway to them
foreach net $slow {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set x [expr {round(([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]) + $driver_x) / 2)}]
  set y [expr {round(([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) + $driver_y) / 2)}]
  lappend moves [list $net [lmap load $far {lrange $load 1 3}] $x $y]
}

# Move each group of loads behind its new buffer
set split 0
foreach move $moves {
  lassign $move net far x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$split]
  set far_net [odb::dbNet_create $block clknet_split_$split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr split
}
puts "Clock split: [llength $slow] slow nets and [llength $straddling] nets across an SRAM, $split new buffers"
if {$split} {
  detailed_placement
  global_connect
}
