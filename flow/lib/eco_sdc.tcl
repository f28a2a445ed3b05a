# Net loads out of the constraints that an ECO stage reads and writes
#
# The ECO times each net that it makes with a wire load from its pins'
# span (set_load on the net, eco_load_new_nets in flow/lib/eco.tcl), and
# write_sdc then wrote those loads into the variant's constraints. A load
# set on a net takes precedence over its extracted parasitics in OpenSTA,
# so a second ECO round, the clock-gate flavour stage and the final report,
# which read those constraints, timed every net of the round before with
# its estimate instead of sign-off's extraction: the top's second round
# (eco10) read setup -4.1 ps before its repair on eco9's database, where
# sign-off had read -58.5 ps on the same database and parasitics, and read
# 173.6 ps of slew at wire29665/A where sign-off read 0.909 ns, so its slew
# pass left that net alone. The committed constraints set no load on a net.

# Drop every set_load on a net from the constraints file PATH, in place, and
# return the number of lines dropped
proc eco_strip_net_loads {path} {
  set in [open $path r]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_load\s.*\[get_nets\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set out [open $path w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "ECO: $dropped net loads taken out of [file tail $path]"
  return $dropped
}
