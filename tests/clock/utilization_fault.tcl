# Floorplan with a narrow core

# Read the floorplan database
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pull the east core edge in by 270 um
# The die is left as it is, so only the utilization moves (about 5 points up,
# past the band of 52 +/- 2% from the gated RTL's 50.8%).
set core [$block getCoreArea]
set east [expr {[$core xMax] - 270 * $dbu}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east [$core yMax]]
set narrowed [$block getCoreArea]
if {[$narrowed xMax] != $east} {
  puts "utilization_fault: the core edge did not move"
  exit 1
}
puts [format "utilization_fault: core east edge moved to %.2f um" [expr {$east / double($dbu)}]]

# Write the copy
write_db $::env(FAULT_DB)
puts "utilization_fault: wrote $::env(FAULT_DB)"
