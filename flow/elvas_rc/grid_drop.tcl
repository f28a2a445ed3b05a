# Top grid static drop

# Any error ends the run as a failure, never as a pass
proc stop {reason} {
  puts "Grid drop: cannot run: $reason"
  puts "GRID DROP FAIL"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

foreach name {PLATFORM_DIR VIEW_DIR DEF SDC SPEF SOURCES PARTITION_REPORTS WORK_DIR PIECE_UM NETS LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set work $::env(WORK_DIR)
set volts 0.7
set limit_pct $::env(LIMIT_PCT)
file mkdir $work
set start [clock seconds]

proc progress {text} {
  puts "Grid drop: $text ([expr {[clock seconds] - $::start}] s)"
  flush stdout
}

# Cut a view's M6 supply pins into pieces
# The solver draws a macro's current at the middle of each pin shape, so a
# long pin carries the whole current to the vias nearest its middle. Pieces
# of about one strap pitch put the current where the partition's own grid
# delivers it. Each piece overlaps the next by 2 nm so the pieces stay one
# wire.
proc split_view {source target piece_um} {
  set in [open $source]
  set out [open $target w]
  set pin ""
  set layer ""
  set pieces 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    set cut [expr {$piece_um > 0 && $layer eq "M6" && $pin in {VDD VSS}}]
    if {$cut && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set count [expr {max(1, int(ceil(($x2 - $x1) / $piece_um)))}]
      set step [expr {($x2 - $x1) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set left [expr {max($x1, $x1 + $i * $step - 0.001)}]
        set right [expr {min($x2, $x1 + ($i + 1) * $step + 0.001)}]
        puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
        incr pieces
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return $pieces
}

# Read the technology, cells and SRAMs
require_file $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_*.lef] \
    [list $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]] {
  read_lef $lef
}

# Read the partitions' views with cut pins
set piece_um $::env(PIECE_UM)
foreach partition {rc_bank rc_front} {
  set view $::env(VIEW_DIR)/$partition.lef
  require_file $view
  set copy $work/$partition.lef
  set pieces [split_view $view $copy $piece_um]
  progress "$partition view with $pieces M6 supply pieces (piece $piece_um um)"
  read_lef $copy
}

# Read Liberty at TT for the cells and the partitions
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
foreach partition {rc_bank rc_front} {
  require_file $::env(VIEW_DIR)/${partition}_typical.lib
  read_liberty $::env(VIEW_DIR)/${partition}_typical.lib
}

# Read the routed top
require_file $::env(DEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances from $::env(DEF)"

# Set the extraction rules' resistances (ohm per square, ohm per cut)
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Apply the activity and parasitics
require_file $::env(SDC)
require_file $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Find the partitions and their sign-off power
set partitions {}
set reports $::env(PARTITION_REPORTS)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $reports $master]} {
    dict set partitions [$inst getName] $master
  }
}
if {[dict size $partitions] != 5} {
  stop "expected five partitions, found [dict size $partitions]"
}
set partition_mw {}
dict for {master report} $reports {
  require_file $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {"power_mw"\s*:\s*([-0-9.eE+]+)} $text -> value] || ![string is double -strict $value]} {
    stop "no power_mw in $report"
  }
  dict set partition_mw $master $value
  progress "$master power $value mW from $report"
}

# Take the top's own cells' power from sign-off's power check
# (INSTANCE_POWER, its power/instances.tsv: the workload's activity at TT,
# as the statement of work asks for power), or, where INSTANCE_POWER is
# empty, from STA at the default activity, which read 48.03 mW for the
# top's cells of the second rebuild against sign-off's 15.35 mW from the
# workload on the fifth's. A cell missing from the file stops the run.
# Each cell gets its power explicitly, so the solver draws exactly the total
# printed here.
set activity "default activity"
set instance_w {}
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  require_file $::env(INSTANCE_POWER)
  set stream [open $::env(INSTANCE_POWER)]
  gets $stream header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    stop "unexpected header in $::env(INSTANCE_POWER): $header"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      stop "unparsed line in $::env(INSTANCE_POWER): $line"
    }
    dict set instance_w [lindex $fields 0] $watts
  }
  close $stream
  set activity "sign-off's workload activity"
  progress "[dict size $instance_w] instance powers from $::env(INSTANCE_POWER)"
}
set cell_w 0.0
set cell_count 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {[dict exists $partitions $name]} {
    continue
  }
  if {[dict size $instance_w]} {
    if {![dict exists $instance_w $name]} {
      stop "no power for $name in $::env(INSTANCE_POWER)"
    }
    set watts [dict get $instance_w $name]
  } else {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
  psm::set_inst_power [sta::sta_to_db_inst $inst] [sta::cmd_scene] $watts
  set cell_w [expr {$cell_w + $watts}]
  incr cell_count
}
set total_mw [expr {$cell_w * 1e3}]
dict for {name master} $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $partition_mw $master] * 1e-3}]
  set total_mw [expr {$total_mw + [dict get $partition_mw $master]}]
}
progress [format "top cells %.2f mW over %d instances (TT, %s), total %.2f mW" \
  [expr {$cell_w * 1e3}] $cell_count $activity $total_mw]

# Read the bumps
require_file $::env(SOURCES)
set stream [open $::env(SOURCES)]
set sources {}
while {[gets $stream line] >= 0} {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    stop "unparsed source line '$line'"
  }
  dict lappend sources [lindex $line 0] [lrange $line 1 end]
}
close $stream

# Set the supplies
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Worst drop of a net by instance, from the solver's voltage file
proc worst_nodes {path net partitions} {
  set stream [open $path]
  gets $stream
  set worst {}
  set count 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $::volts - $voltage}]
    set name [string map {\\ {}} $inst]
    set key [expr {[dict exists $partitions $name] ? $name : "cells"}]
    if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $drop $name $x $y]
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    stop "no nodes in $path"
  }
  return $worst
}

# Spread of the V6 currents over each partition, from the solver's EM file
proc via_spread {path boxes} {
  set stream [open $path]
  gets $stream
  set currents {}
  while {[gets $stream line] >= 0} {
    if {![string match M6,* $line] && ![string match M7,* $line]} {
      continue
    }
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {[lsort [list $layer0 $layer1]] ne {M6 M7}} {
      continue
    }
    dict for {name box} $boxes {
      lassign $box left bottom right top
      if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top} {
        dict lappend currents $name [expr {abs($current)}]
        break
      }
    }
  }
  close $stream
  set spread {}
  dict for {name values} $currents {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set largest [tcl::mathfunc::max {*}$values]
    dict set spread $name [list [expr {$mean > 0 ? $largest / $mean : 0}] $largest $mean [llength $values]]
  }
  return $spread
}

set boxes {}
dict for {name master} $partitions {
  set box [[$block findInst $name] getBBox]
  dict set boxes $name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set worst_pct 0.0
set failures {}
set rows {}
foreach net_name $::env(NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }
  if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
    stop "no sources for $net_name"
  }

  # Turn the net's own pins into wires, so only the bumps feed it
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # Add a 1.6 um box at every bump
  set term [odb::dbBTerm_create $net grid_drop_$net_name]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  set half [expr {round(0.8 * $dbu)}]
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop "no layer $layer_name for a $net_name source"
    }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  progress "$net_name fed at [llength [dict get $sources $net_name]] bumps"

  # Solve
  set voltage_file $work/$net_name.voltage.csv
  set current_file $work/$net_name.current.csv
  file delete -force $voltage_file $current_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file} message]} {
    stop "analysis of $net_name: $message"
  }
  require_file $voltage_file
  require_file $current_file
  progress "$net_name solved"

  # Report by instance
  set worst [worst_nodes $voltage_file $net_name $partitions]
  set keys [concat cells [lsort [dict keys $partitions]]]
  foreach key $keys {
    if {![dict exists $worst $key]} {
      stop "no $net_name nodes of $key"
    }
    lassign [dict get $worst $key] drop name x y
    set pct [expr {100.0 * $drop / $volts}]
    set what [expr {$key eq "cells" ? "top cells" : "$key ([dict get $partitions $key])"}]
    lappend rows [format "%-4s %-22s %7.2f mV %6.2f %%  at %s (%s, %s)" $net_name $what [expr {$drop * 1e3}] $pct $name $x $y]
    if {$pct > $worst_pct} {
      set worst_pct $pct
    }
    if {$pct > $limit_pct} {
      lappend failures [format "%s %s %.2f%% over %.1f%%" $net_name $what $pct $limit_pct]
    }
  }

  # Report the spread of via currents over the partitions
  set spread [via_spread $current_file $boxes]
  foreach key [lsort [dict keys $partitions]] {
    if {![dict exists $spread $key]} {
      stop "no V6 currents over $key on $net_name"
    }
    lassign [dict get $spread $key] ratio largest mean count
    puts [format "Grid drop: %s V6 over %-8s %4d vias, largest %.3f mA, mean %.3f mA, ratio %.1f" \
      $net_name $key $count [expr {$largest * 1e3}] [expr {$mean * 1e3}] $ratio]
  }
}

# Summary
puts ""
puts [format "Grid drop at %.2f V, %.2f mW in all, pieces of %s um, limit %.1f%%" $volts $total_mw $piece_um $limit_pct]
foreach row $rows {
  puts $row
}
foreach failure $failures {
  puts "FAIL $failure"
}
progress [format "worst %.2f%% of %.2f V, %d over the limit" $worst_pct $volts [llength $failures]]
if {[llength $failures] > 0} {
  puts "GRID DROP FAIL"
  exit 1
}
puts "GRID DROP PASS"
