# Pin-edge cells and scan chains after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_depth 40.0
set pin_offset 8.0

# Collect each SRAM's interface cells
# These are the flip-flops and tie cells on an SRAM's signal nets: the address
# and write registers, the read-data registers and the ties of the unused BIST
# and mask inputs. Each is wanted at the x of its SRAM pins, inside the
# channel that the global placer kept clear.
set pin_sum [dict create]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_width [[$sram getMaster] getWidth]
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R0"} {
    set channel_y [expr {[$box yMin] / double($dbu) - $pin_offset}]
  } else {
    set channel_y [expr {[$box yMax] / double($dbu) + $pin_offset}]
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [[$other getMTerm] getName] eq "CLK"} {
        continue
      }
      set is_flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
      set is_tie [string match "*tie*" [$master getName]]
      if {!$is_flop && !$is_tie} {
        continue
      }
      set name [$inst getName]
      dict lappend pin_sum $name [list $pin_x $channel_y [$box xMin] [$box xMax]]
    }
  }
}

# Move them to their pins
# A cell that serves SRAMs beyond one bank pair stays where the placer put it.
set pair_span [expr {2 * $sram_width + round(20.0 * $dbu)}]
set moved 0
set shared 0
dict for {name points} $pin_sum {
  set rows [lsort -unique [lmap point $points {lindex $point 1}]]
  set west [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
  set east [tcl::mathfunc::max {*}[lmap point $points {lindex $point 3}]]
  if {[llength $rows] != 1 || $east - $west > $pair_span} {
    incr shared
    continue
  }
  set x_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
  }
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$x_sum / [llength $points] - $width / 2.0}]
  set y [lindex $rows 0]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 921 "Moved $moved SRAM interface cells into their channels; $shared serve SRAMs beyond one bank pair and stay."

# Regroup the logic ties by location, with the interface registers in place
source [file join [file dirname [info script]] tie_cells.tcl]
group_ties_by_place

# Clear the channels of other cells
# The placer treats a soft blockage as a density target, so a few cells
# still land inside. Each one moves to the nearer long edge of its channel.
set evicted 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $pin_sum [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set new_y [expr {[$box yMin] - [$cell getDY]}]
    } else {
      set new_y [$box yMax]
    }
    $inst setLocation [$cell xMin] $new_y
    incr evicted
  }
}
utl::info FLW 922 "Moved $evicted other cells out of the channels."

source [file join [file dirname [info script]] scan_stitch.tcl]
