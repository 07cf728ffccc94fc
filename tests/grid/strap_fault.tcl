# Power grid with one Metal5 strap moved

# Read revision A's database
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]

# Pick the VDD strap nearest the middle of the die
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set strap NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
    if {$strap eq "NULL" || $distance < $best} {
      set strap $box
      set best $distance
    }
  }
}
if {$strap eq "NULL"} {
  puts "strap_fault: no VDD strap on Metal5"
  exit 1
}

# Move it up by three Metal5 tracks
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines step
set shift [expr {3 * $step}]
set swire [$strap getSWire]
lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] STRIPE
odb::dbSBox_destroy $strap
set dbu [$block getDbUnitsPerMicron]
puts [format "strap_fault: moved the VDD Metal5 strap at y %.3f to %.3f um up by %.3f um (3 tracks)" \
  [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$shift / double($dbu)}]]

# Write the copy
write_db $::env(FAULT_DB)
puts "strap_fault: wrote $::env(FAULT_DB)"
