# Plant floorplan and scan faults in a placed bank

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn one data SRAM so its pins leave the channel
set sram [$block findInst u_data2.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R0
puts "fault: u_data2.u_ram turned to R0"

# Cut chain 5 after its first flop
set net [[$block findBTerm "scan_in\[5\]"] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
    set net [[$inst findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "fault: chain 5 cut at [[$iterm getInst] getName]"
    break
  }
}

# Move one response pin to the top edge
set pin [lindex [[$block findBTerm "rsp_data\[7\]"] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set height [$box dy]
foreach b [$pin getBoxes] {
  odb::dbBox_destroy $b
}
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBox_create $pin $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
puts "fault: rsp_data\[7\] moved to the top edge"

# Swap cells to SLVT until they are a third of all cells
set insts [$block getInsts]
set swapped 0
foreach inst $insts {
  if {$swapped > [llength $insts] / 3} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL slvt_name]} {
    continue
  }
  set slvt [[ord::get_db] findMaster $slvt_name]
  if {$slvt ne "NULL" && $slvt ne ""} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
