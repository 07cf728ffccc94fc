# Floorplan check fault: a bank pair closed up

# Deliberate fault for the floorplan check. Reads CHECK_DB, moves lane 0's
# second current bank 10 um west, so that the pair stands 10 um apart, and
# writes the result to FAULT_DB. check_floorplan must then fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*buffer_ctrl0*cur_bank1*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    puts "floorplan_fault: moved [$inst getName] 10 um west"
    incr moved
  }
}
if {$moved != 1} {
  puts "floorplan_fault: lane 0 current bank 1 not found"
  exit 1
}
write_db $::env(FAULT_DB)
