# Clock net helpers of the ECO's clock steps (flow/lib/eco_port_clocks.tcl,
# flow/lib/eco_port_skew.tcl)

# Find the registers on port paths, as sign-off counts them
proc port_register_cells {} {
  set cells [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set cells $inst [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
      }
    }
  }
  return $cells
}

# Return 1 when a clock gate lies between a net and the clock port
proc behind_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

# Name the clock port at the root of a clock net, through its buffers, or
# "" where the trace ends elsewhere
proc clock_root {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    # A buffer's input, or a clock gate's clock input
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
