# Route again the nets that an ECO's detailed route left with violations
#
# The fifth rebuild's top, after its second ECO (1,983 nets routed again),
# ended detailed routing with 288 violations that 64 iterations did not
# clear, 239 of them shorts between a changed net and its neighbour (30 at
# the die's left edge between net455 and net33530). Each net named in the
# router's report loses its wires, and the router runs again on them, up to
# ECO_REROUTE_ROUNDS times, until the report is empty.
#
# Run as a stage of its own on an ECO variant's 6_1_fill.odb, after the
# ECO: in the ECO's own session the router came back to the same
# violations (the sixth rebuild's bank 2,687 twice, its top 445), while the
# fifth rebuild's top, in a new session, went from 288 to none.

proc eco_violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    error "ECO reroute: no router report $report"
  }
  set file [open $report r]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO reroute: net $name of $report not found"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The router writes its report, empty when clean, on every run: a missing
# report is an error, not a clean route
proc eco_violation_count {report} {
  if {![file exists $report]} {
    error "ECO reroute: no router report $report"
  }
  set file [open $report r]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route that survives DRT-1231
# The router can stop with DRT-1231 (a pin without access point) on a pin
# next to a changed cell whose own net was not routed again: the top's
# eco9 stopped so in this stage, at u_gather.u_walk.head[2]/SE. That net's
# wires are dropped too, and the route runs again, up to three times, as
# the ECO's own route does (flow/lib/eco.tcl).
proc eco_detailed_route {report end_iter} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $end_iter} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    set pin_name [lindex $pins end]
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$separator - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "ECO reroute: cell of $pin_name not found after: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "ECO reroute: attempt $attempt stopped at $pin_name, net [$net getName] is routed again"
    set ::eco_route_restarted 1
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
}

# A route that stopped on DRT-1231 and ran again has held its violations in
# every case seen: the sixth rebuild's bank 2,687 and the top's eco8, eco9
# and eco10 445, 568 and 4,462 in the ECO's session; the seventh rebuild's
# bank 2,831 in its first round's ECO, and in this stage's first round,
# which stopped on DRT-1231 again, 17,690 after the restart's first pass.
# Once a route has run again so, here or in the ECO (its mark
# eco_route_restarted), no more rounds are run and every net is routed
# again from its guides.
set ::eco_route_restarted 0
proc eco_reroute {report rounds} {
  set last ""
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [eco_violation_count $report]
    if {$count == 0} {
      break
    }
    if {$::eco_route_restarted} {
      puts "ECO reroute: $count violations after a route that ran again on DRT-1231, no further round"
      break
    }
    # A round that leaves as many violations as the one before is not
    # repeated
    if {$last ne "" && $count >= $last} {
      puts "ECO reroute: round [expr {$round - 1}] left $count violations, as many as before it"
      break
    }
    set last $count
    set nets [eco_violation_nets $report]
    puts "ECO reroute: round $round, $count violations on [dict size $nets] nets"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    eco_detailed_route $report 30
  }
  set count [eco_violation_count $report]
  puts "ECO reroute: $count violations left"
  return $count
}

# Route every net again from its guides, once the violating nets alone did
# not clear (ECO_REROUTE_ALL, 1 unless set to 0)
# The sixth rebuild's bank held 2,687 violations in its first ECO round
# through two reroutes of the 1,419 nets named in the report. On that
# database, every signal and clock wire destroyed and the guides kept, the
# detailed route (8 threads, 30 passes at most) ended with none in 29 min,
# 14 GB at its peak, as the tool's notes (signoff help closing) found on
# another block with slack within 7 ps.
proc eco_reroute_all {report} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "ECO reroute: the wires of all $destroyed routed nets destroyed, the guides kept"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  eco_detailed_route $report 30
  set count [eco_violation_count $report]
  puts "ECO reroute: $count violations left after routing every net again"
  return $count
}

# As a stage of its own: the ECO variant's routed database, its report, and
# the database written back in its place
if {[info exists ::env(ECO_REROUTE_STAGE)] && $::env(ECO_REROUTE_STAGE)} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(PROJECT_DIR)/flow/lib/eco_sdc.tcl
  eco_strip_net_loads $::env(RESULTS_DIR)/6_1_fill.sdc
  load_design 6_1_fill.odb 6_1_fill.sdc
  set rounds [expr {[info exists ::env(ECO_REROUTE_ROUNDS)] ? $::env(ECO_REROUTE_ROUNDS) : 2}]
  if {[file exists $::env(RESULTS_DIR)/eco_route_restarted]} {
    # The ECO's route stopped on DRT-1231, or ran again after it
    puts "ECO reroute: the ECO's route stopped on DRT-1231"
    set ::eco_route_restarted 1
    set left [eco_reroute_all $::env(REPORTS_DIR)/eco_drc.rpt]
    file delete -force $::env(RESULTS_DIR)/eco_route_restarted
  } else {
    set left [eco_reroute $::env(REPORTS_DIR)/eco_drc.rpt $rounds]
    if {$left > 0 && (![info exists ::env(ECO_REROUTE_ALL)] || $::env(ECO_REROUTE_ALL))} {
      set left [eco_reroute_all $::env(REPORTS_DIR)/eco_drc.rpt]
    }
  }
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  if {$left > 0} {
    error "ECO reroute: $left routing violations left"
  }
}
