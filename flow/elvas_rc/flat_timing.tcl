# Flat timing across the levels

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read every input, and stop on any that is missing
foreach name {TOP_NETLIST BANK_NETLIST FRONT_NETLIST TOP_SPEF BANK_SPEF FRONT_SPEF SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL flat timing: input $name is missing"
    exit 1
  }
}

# Read this corner's libraries alone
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
  puts "FAIL flat timing: [llength $libs] cell libraries at $corner, expected 15"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}

# Link the top with the partitions' final netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(FRONT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design elvas_rc
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_front}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "FAIL flat timing: $instance has no cells, so it was not linked"
    exit 1
  }
}

# Read each copy's parasitics under its instance, then the top's
foreach instance $partitions {
  set spef [expr {$instance eq "u_front" ? $::env(FRONT_SPEF) : $::env(BANK_SPEF)}]
  read_spef -path $instance $spef
}
read_spef $::env(TOP_SPEF)

# Read the constraints against the built trees, so that the port budgets
# follow the registers' mean clock arrival as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "Flat timing: $corner, [llength [get_cells -hierarchical *]] cells"

# Check setup and hold over every path
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Flat timing: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max
report_checks -path_delay min
if {$setup < 0} {
  fail "setup slack [format %.1f $setup] ps at $corner"
}
if {$hold < 0} {
  fail "hold slack [format %.1f $hold] ps at $corner"
}

# Check the functional paths through the SRAM pins
# BIST logic sits on every SRAM input, and the collars stay in the netlist,
# so these are the paths that the specification bounds at 30 ps.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "Flat timing: [llength $srams] SRAMs"
if {[llength $srams] != 52} {
  fail "[llength $srams] SRAMs in the flat netlist, expected 52"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
foreach {label pins} [list "into SRAM pins" $sram_inputs "out of SRAM pins" $sram_outputs] {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    fail "no timed path $label"
    continue
  }
  puts [format "Flat timing: worst setup slack %s %.1f ps, at %s" $label $worst $worst_pin]
  if {$worst < 30.0} {
    fail "setup slack $label [format %.1f $worst] ps, under 30 ps"
  }
}

# Compare the clock arrival of the partitions' registers with the top's
# Registers on both sides of a boundary must see the clock within 30 ps at
# SS. Each side is taken as the mean of its registers.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set top_pins {}
foreach pin $clock_pins {
  if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]]} {
    lappend top_pins $pin
  }
}
set top_mean [mean_arrival $top_pins]
puts [format "Flat timing: top registers' clock at %.1f ps (%d registers)" $top_mean [llength $top_pins]]
foreach instance $partitions {
  set pins [get_pins -quiet $instance/*/CLK]
  set mean [mean_arrival $pins]
  if {$mean eq ""} {
    fail "no register clock pins in $instance"
    continue
  }
  set offset [expr {$mean - $top_mean}]
  puts [format "Flat timing: %s registers' clock at %.1f ps, %+.1f ps from the top's" $instance $mean $offset]
  if {$corner eq "SS" && abs($offset) > 30.0} {
    fail "$instance registers' clock [format %+.1f $offset] ps from the top's, over 30 ps"
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL at $corner: $failures failures"
  exit 1
}
puts "FLAT TIMING PASS at $corner"
