# Flat timing across the levels

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set started [clock seconds]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc stop {message} {
  global corner
  puts "FAIL flat timing: $message"
  puts "FLAT TIMING FAIL at $corner: the check could not run"
  exit 1
}
proc progress {message} {
  global started
  puts [format "Flat timing: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

# Check every input
foreach name {TOP_NETLIST BANK_NETLIST FRONT_NETLIST TOP_SPEF BANK_SPEF FRONT_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "input $name is missing or empty"
  }
  puts "Flat timing: $name [file normalize $::env($name)]"
}

# Read this corner's libraries
# The platform links one library under two names, so each file is read once.
set libs {}
set seen {}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  set target [file normalize [expr {[file type $lib] eq "link" ? [file join [file dirname $lib] [file readlink $lib]] : $lib}]]
  if {$target ni $seen} {
    lappend seen $target
    lappend libs $lib
  }
}
if {[llength $libs] != 15} {
  stop "[llength $libs] cell libraries at $corner, expected 15"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with the partitions' final netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(FRONT_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design elvas_rc} message]} {
  stop "the netlists do not link: $message"
}
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_front}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    stop "$instance has no cells, so it was not linked"
  }
}
progress "linked, [llength [get_cells -hierarchical *]] cells"

# Read each copy's parasitics under its instance, then the top's
proc read_parasitics {spef args} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line] || [lindex $line 1] ne "/"} {
    stop "$spef has no DIVIDER of /"
  }
  read_spef {*}$args $spef
}
foreach instance $partitions {
  read_parasitics [expr {$instance eq "u_front" ? $::env(FRONT_SPEF) : $::env(BANK_SPEF)}] -path $instance
}
read_parasitics $::env(TOP_SPEF)
progress "parasitics read"

# Count the mean clock arrival over the top's own registers
# At the top's sign-off the partitions are macros, which the port budgets'
# mean leaves out. Flat, their registers would pull the reference pin into a
# partition, so the SDC library's register list is cut back to the top's each time
# the SDC sources it.
proc top_registers_only {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::flat_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [flat_latencies $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^(u_bank[0-3]|u_front)/} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# Read the constraints against the built trees
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "$::env(SDC): $message"
}
if {[info commands ::clock_arrival::flat_latencies] eq ""} {
  stop "the SDC took no port budget from the mean clock arrival"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Hold each partition's collar select functional
# The partitions' own constraints set this case on the register that
# captures bist_mode, and the top's case on its driver does not pass that
# register. The output is QN, so 1 is off.
foreach instance $partitions {
  set select [get_pins -quiet -of_objects [get_cells -quiet $instance/bist_mode_q*] -filter "direction == output"]
  if {[llength $select] == 0} {
    stop "no collar select register in $instance"
  }
  set_case_analysis 1 $select
}

# Read the top's parasitics again, since the SDC's loads on ports reach the
# reduced nets only then
read_parasitics $::env(TOP_SPEF)
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "Flat timing: port budgets from [string map {, { at }} $name]"
  if {[regexp {,(u_bank[0-3]|u_front)/} $name]} {
    stop "port budget reference $name lies in a partition"
  }
}
progress "constraints read, clk mean arrival at the top's registers [format %.1f [mean_clock_arrival clk]] ps"

# Report the annotation of the nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
# Dummy clock loads and unused ports drive no wire, so only the rest are listed
set listed {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    break
  }
  if {$name ne "" && ![regexp {(^|/)clkload\d+/Y$} $name] && [llength [get_ports -quiet $name]] == 0} {
    lappend listed $name
  }
}
puts "Flat timing: $unannotated unannotated drivers ([llength $listed] other than dummy clock loads and ports), $partial partially annotated across the boundaries"
foreach name [lrange $listed 0 19] {
  puts "  unannotated $name"
}
# A partially annotated driver sees its pins' loads without the wire across
# the boundary, so its paths cannot be judged
if {$partial > 0} {
  fail "$partial drivers partially annotated: the partitions' port wires are not stitched into the top's nets"
}

# Check setup and hold over every path
set setup [worst_slack -max]
set hold [worst_slack -min]
progress [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
if {$setup < 0} {
  fail "setup slack [format %.1f $setup] ps at $corner"
}
if {$hold < 0} {
  fail "hold slack [format %.1f $hold] ps at $corner"
}

# Check the functional paths through the SRAM pins
# Report the worst path of each group and read its slack and SRAM pin from
# the text. Path objects held in Tcl across a later search crash the timer.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 52} {
  fail "[llength $srams] SRAMs in the flat netlist, expected 52"
}
set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
puts "Flat timing: [llength $srams] SRAMs, [llength $sram_inputs] data and control inputs"
proc worst_sram_path {first args} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 {*}$args
  set text [sta::redirect_string_end]
  puts $text
  set worst ""
  set pin ""
  set path_pin ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint:} $line]} {
      set path_pin ""
    } elseif {[regexp {[v^] (\S+) \(fakeram\S*\)} $line -> name] && ![string match */clk $name]} {
      if {!$first || $path_pin eq ""} {
        set path_pin $name
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin $path_pin
      }
    }
  }
  return [list $worst $pin]
}
foreach {label options} [list "into SRAM pins" [list 0 -to $sram_inputs] "out of SRAM pins" [list 1 -from $sram_clocks]] {
  lassign [worst_sram_path {*}$options] worst pin
  if {$worst eq "" || $pin eq ""} {
    fail "no timed path $label"
    continue
  }
  puts [format "Flat timing: worst setup slack %s %.1f ps, at %s" $label $worst $pin]
  if {$worst < 30.0} {
    fail "setup slack $label [format %.1f $worst] ps, under 30 ps"
  }
}

# List the worst setup slack of each SRAM's pin groups at SS
if {$corner eq "SS"} {
  set groups {address addr_in* "write data" wd_in* enables {we_in ce_in} "read data" rd_out*}
  set table [open $::env(SRAM_TABLE) w]
  puts $table "instance,cell,group,worst_setup_slack_ps,pin"
  foreach sram $srams {
    set name [get_full_name $sram]
    foreach {group patterns} $groups {
      set worst ""
      set worst_pin ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin [get_full_name $pin]
          }
        }
      }
      if {$worst eq "" || abs($worst) > 1e6} {
        fail "no timed path at $name $group"
        continue
      }
      puts $table [format "%s,%s,%s,%.1f,%s" $name [get_property $sram ref_name] $group $worst $worst_pin]
    }
  }
  close $table
  puts "Flat timing: SRAM pin groups listed in $::env(SRAM_TABLE)"
}
progress "SRAM paths checked"

# Compare the clock at the registers on both sides of each boundary
# Each side is the mean of the registers that launch or capture the
# partition's port signals, midway between early and late arrival.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}
proc clock_pins {pins} {
  global register_clocks
  set found {}
  foreach pin $pins {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      continue
    }
    if {[dict exists $register_clocks $cell]} {
      dict set found $cell [dict get $register_clocks $cell]
    }
  }
  return [dict values $found]
}
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "" && $early ne ""} {
      lappend times [expr {($late + $early) / 2.0}]
    }
  }
  return $times
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach instance $partitions {
  set inputs [get_pins -quiet $instance/* -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet $instance/* -filter "direction == output"]
  if {[catch {
    set top_side [concat \
      [clock_pins [get_fanin -to $inputs -flat -startpoints_only]] \
      [clock_pins [get_fanout -from $outputs -flat -endpoints_only]]]
    set inner_side [concat \
      [clock_pins [get_fanout -from $inputs -flat -endpoints_only]] \
      [clock_pins [get_fanin -to $outputs -flat -startpoints_only]]]
  } message]} {
    stop "cannot trace the ports of $instance: $message"
  }
  set top_times [arrivals [lsort -unique $top_side]]
  set inner_times [arrivals [lsort -unique $inner_side]]
  if {[llength $top_times] == 0 || [llength $inner_times] == 0} {
    fail "no clocked registers at the boundary of $instance"
    continue
  }
  set offset [expr {[mean $inner_times] - [mean $top_times]}]
  set widest [expr {max([tcl::mathfunc::max {*}$inner_times] - [tcl::mathfunc::min {*}$top_times],
                        [tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$inner_times])}]
  puts [format "Flat timing: %s clock %.1f ps inside (%d registers), %.1f ps at the top (%d), offset %+.1f ps, widest pair %.1f ps" \
    $instance [mean $inner_times] [llength $inner_times] [mean $top_times] [llength $top_times] $offset $widest]
  if {$corner eq "SS" && abs($offset) > 30.0} {
    fail "$instance boundary clock offset [format %+.1f $offset] ps, over 30 ps"
  }
}
progress "boundary clocks compared"

# Check the collar selects' two-cycle paths
# In a BIST run each partition's select register changes a cycle before the
# first operation and a cycle after the last, with every SRAM enable low in
# the cycle after it changes, so the BIST constraints give it two cycles to
# the SRAM pins. Free it here and time it so, across the boundary wiring.
set select_registers {}
foreach instance $partitions {
  set registers [get_cells $instance/bist_mode_q*]
  unset_case_analysis [get_pins -of_objects $registers -filter "direction == output"]
  lappend select_registers {*}$registers
}
set_multicycle_path -setup 2 -from $select_registers -to $sram_inputs
# Keep the hold check at the launch edge
set_multicycle_path -hold 1 -from $select_registers -to $sram_inputs
foreach {label delay} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $select_registers -to $sram_inputs -group_path_count 1
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "no timed $label path from the collar selects to the SRAM pins"
    continue
  }
  puts [format "Flat timing: collar select %s slack %.1f ps (two-cycle path)" $label $slack]
  if {$slack < 0} {
    fail "collar select $label slack [format %.1f $slack] ps"
  }
}
progress "collar selects checked"

if {$failures} {
  puts "FLAT TIMING FAIL at $corner: $failures failures"
  exit 1
}
puts "FLAT TIMING PASS at $corner"
