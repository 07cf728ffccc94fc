# Connectivity of a database or a gate netlist, for the netlist difference

set out [open $::env(DUMP_FILE) w]
if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]

# Write the ports, then each cell with its pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "cell\t[$inst getName]\t[$master getName]\t[$master getType]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    puts $out "pin\t[$mterm getName]\t[$mterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  incr count
}
close $out
puts "dump: wrote $count cells to $::env(DUMP_FILE)"
