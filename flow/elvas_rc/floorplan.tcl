# Top floorplan

set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Outline: the die is the L's bounding box and the core is the L
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set margin [expr {$core_left - [um [$die xMin]]}]
set row_height 0.27
puts [format "Floorplan: box %.3f x %.3f um, inner corner at (%.3f, %.3f)" $width $height $corner_x $corner_y]

# Block the notch for routing
# The interpolator takes the lower right quarter, so no wire or strap of the
# top may enter it. The rows already stop at the core's L, so no cell can.
set notch [list [ord::microns_to_dbu $corner_x] [$die yMin] [$die xMax] [ord::microns_to_dbu $corner_y]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# Find the partitions by instance name
proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "Floorplan: no partition $name"
  }
  return $inst
}
set bank_master [[partition u_bank0] getMaster]
set front_master [[partition u_front] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set front_width [um [$front_master getWidth]]
set front_height [um [$front_master getHeight]]
puts [format "Floorplan: bank %.3f x %.3f um, front end %.3f x %.3f um" $bank_width $bank_height $front_width $front_height]

# Return the mean x of a master's pins that match a pattern, in its own frame
proc pin_centroid {master pattern} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$count ? [ord::dbu_to_microns [expr {round($sum / $count)}]] : 0.0}]
}

# Upper row, left to right, interface edges down
# Each bank is mirrored about its vertical axis when that brings its lookup
# pins nearer the front end, so the lookup and fill request buses stay short.
set channel $::env(CHANNEL_UM)
set upper_height [expr {max($bank_height, $front_height)}]
set row_y [expr {$core_bottom + floor(($core_top - $::env(TOP_STRIP_UM) - $upper_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
set row_width [expr {3 * $bank_width + $front_width + 3 * $channel}]
if {$row_width > $core_right - $core_left + 1e-3} {
  utl::error FLW 931 [format "Floorplan: the upper row needs %.3f um, the core has %.3f" $row_width [expr {$core_right - $core_left}]]
}
set front_x [expr {$core_left + 2 * ($bank_width + $channel)}]
if {$front_x < $corner_x} {
  utl::error FLW 932 "Floorplan: u_front does not lie over the notch"
}
set front_center [expr {$front_x + $front_width / 2}]
set lookup_x [pin_centroid $bank_master lk_*]
set x $core_left
set placed {}
foreach name {u_bank2 u_bank0 u_front u_bank3} {
  set orientation R0
  set size $bank_width
  if {$name eq "u_front"} {
    set size $front_width
  } elseif {abs($x + $size - $lookup_x - $front_center) < abs($x + $lookup_x - $front_center)} {
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation
  lappend placed $name $orientation
  set x [expr {$x + $size + $channel}]
}

# Spine between the upper row and the lower quarter
set spine_height [expr {$row_y - $corner_y}]
if {$spine_height < $::env(SPINE_HEIGHT_UM) - 1e-3} {
  utl::error FLW 933 [format "Floorplan: the spine is %.3f um high, its widest cut needs %.3f" $spine_height $::env(SPINE_HEIGHT_UM)]
}

# Lower quarter: u_bank1 under the spine, its interface edge up
set bank1_y [expr {$core_bottom + floor(($corner_y - $bank_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
set orientation MX
if {abs($core_left + $bank_width - $lookup_x - $front_center) < abs($core_left + $lookup_x - $front_center)} {
  set orientation R180
}
place_macro -macro_name u_bank1 -location [list $core_left $bank1_y] -orientation $orientation
lappend placed u_bank1 $orientation

# Fix the partitions and report where each went
foreach {name orientation} $placed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-8s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Regions of the top's own logic
# The hub holds the gather next to the inner corner, and the test region
# the register port, the register block and the BIST controller under
# u_bank1. Both stop short of the pin edges, leaving room there for the
# port buffers. Every other cell of the top goes to the spine, which is all
# that is left once the rows of the channels and of the top strip beside the
# banks are removed (see tapcell.tcl).
set port_strip 4.32
set bank1_box [[$block findInst u_bank1] getBBox]
set hub [list [expr {[um [$bank1_box xMax]] + $channel}] $core_bottom [expr {$corner_x - $margin - $port_strip}] $corner_y]
set test [list [expr {$core_left + $port_strip}] $core_bottom [um [$bank1_box xMax]] [expr {[um [$bank1_box yMin]] - $::env(MACRO_ROWS_HALO_Y)}]]

# Swap the flops for scan flops before the regions are made, since the swap
# replaces each flop by a new instance that no group would hold
source $::env(PROJECT_DIR)/flow/lib/scan_swap.tcl

# Synthesis keeps the names of registers only, so each region takes the
# registers that match its patterns and then the logic in their fan-in that
# no other region's registers reach.
proc region_seeds {patterns} {
  set seeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        break
      }
    }
  }
  return $seeds
}

proc fan_in_cone {seeds depth} {
  set cone [dict create]
  set seen [dict create]
  set frontier $seeds
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $cone $source]} {
            continue
          }
          dict set cone $source 1
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cone]
}

set claims [dict create]
foreach {region_name patterns} [list hub $::env(HUB_CELLS) test $::env(TEST_CELLS)] {
  set seeds($region_name) [region_seeds $patterns]
  foreach inst [fan_in_cone $seeds($region_name) 12] {
    dict lappend claims $inst $region_name
  }
}

foreach {region_name box} [list hub $hub test $test] {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box {ord::microns_to_dbu $v}]
  set group [odb::dbGroup_create $region $region_name]
  foreach inst $seeds($region_name) {
    $group addInst $inst
  }
  set logic 0
  dict for {inst owners} $claims {
    if {$owners eq $region_name} {
      $group addInst $inst
      incr logic
    }
  }
  puts [format "Floorplan: region %-5s (%.3f, %.3f) to (%.3f, %.3f) holds %d registers and %d gates" \
    $region_name {*}$box [llength $seeds($region_name)] $logic]
}
puts [format "Floorplan: spine (%.3f, %.3f) to (%.3f, %.3f), %.3f um high" $core_left $corner_y $core_right $row_y $spine_height]

source $::env(LEVEL_DIR)/pins.tcl
