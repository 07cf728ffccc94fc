# Utilization report

# Die width over height, with its relative tolerance
set aspect_target 2.00
set aspect_tolerance 0.005
# Utilization at the floorplan database, percent. The outline was sized for
# 52.0% from the RTL at freeze and stays frozen, and the clock-gated RTL of
# release 1.1 fills it to 50.8%, so the band is two points wide.
set floorplan_target 52.0
set floorplan_tolerance 2.0
# Ceiling for any later database, percent
set later_ceiling 75.0

fconfigure stdout -buffering line
set passes 0
set failures 0

proc judge {ok message} {
  if {$ok} {
    incr ::passes
    puts "PASS  $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

proc finish {} {
  if {$::failures} {
    puts "utilization: FAIL ($::failures failed, $::passes passed)"
    exit 1
  }
  puts "utilization: PASS ($::passes passed)"
  exit 0
}

# Area of a union of boxes, each {xMin yMin xMax yMax}
# The boxes are cut on every x and y edge and each grid cell covered by any
# box is counted once, so overlapping keep-outs are not counted twice.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$lx <= $x0 && $x1 <= $ux && $ly <= $y0 && $y1 <= $uy} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Pick the database and the rule
# A database named 2_floorplan* is held to the floorplan target, any other to
# the ceiling, unless UTIL_STAGE says otherwise.
if {![info exists ::env(UTIL_DB)] || ![file exists $::env(UTIL_DB)]} {
  judge 0 "UTIL_DB names an existing database ([expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "unset"}])"
  finish
}
set database $::env(UTIL_DB)
if {[info exists ::env(UTIL_STAGE)] && $::env(UTIL_STAGE) ne ""} {
  set stage $::env(UTIL_STAGE)
} elseif {[string match "2_floorplan*" [file tail $database]]} {
  set stage floorplan
} else {
  set stage later
}
if {$stage ni {floorplan later}} {
  judge 0 "UTIL_STAGE is floorplan or later ($stage)"
  finish
}
puts "Database: $database ($stage stage)"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Sum the cell areas
set cell_area 0.0
set tap_area 0.0
set taps 0
set cells 0
set macro_boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_boxes [box_of [$inst getBBox]]
  } elseif {[$master isFiller]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match -nocase "*tap*" [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Collect the keep-outs
# Hard placement blockages count as keep-outs. The soft pin-edge channels
# still take the SRAM interface cells and hold buffers, so they count as core.
set hard_boxes {}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [box_of [$blockage getBBox]]
  } else {
    lappend hard_boxes [box_of [$blockage getBBox]]
  }
}
set sram_keepout_area [expr {[union_area [concat $macro_boxes $hard_boxes]] / $square}]
set soft_area [expr {[union_area $soft_boxes] / $square}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Print the areas
puts [format "Standard cells    %9d cells  %12.0f um2 without taps" $cells $cell_area]
puts [format "Tap cells         %9d cells  %12.0f um2" $taps $tap_area]
puts [format "Standard cells    %9d cells  %12.0f um2 with taps" [expr {$cells + $taps}] [expr {$cell_area + $tap_area}]]
puts [format "SRAMs             %9d        %12.0f um2" [llength $macro_boxes] $macro_area]
puts [format "SRAMs and keep-outs              %12.0f um2 (%d hard blockages)" $sram_keepout_area [llength $hard_boxes]]
puts [format "Soft channels                    %12.0f um2 (%d soft blockages, counted as core)" $soft_area [llength $soft_boxes]]
puts [format "Core              %.2f x %.2f um %12.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Die               %.2f x %.2f um" $die_width $die_height]

# Work out both definitions
# The floorplan guide counts standard cells and SRAMs over the core, and that
# figure is judged. Standard cells over the core outside the SRAMs and their
# keep-outs is printed beside it, as the share the placer works with.
set standard_area [expr {$cell_area + $tap_area}]
set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $sram_keepout_area}]
if {$free_area <= 0} {
  judge 0 [format "core %.0f um2 exceeds the SRAMs and keep-outs %.0f um2" $core_area $sram_keepout_area]
  finish
}
set placeable [expr {100.0 * $standard_area / $free_area}]
puts [format "Utilization outside the SRAMs and keep-outs %.2f%% (cells / (core - SRAMs and keep-outs))" $placeable]

# Judge the outline
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] [format "die aspect ratio %.4f (%.2f x %.2f um) is %.2f within %.1f%%" $aspect $die_width $die_height $aspect_target [expr {100.0 * $aspect_tolerance}]]

# Judge the utilization
if {$stage eq "floorplan"} {
  judge [expr {abs($utilization - $floorplan_target) <= $floorplan_tolerance}] [format "utilization %.2f%% ((cells + SRAMs) / core) is %.0f +/- %.0f%%" $utilization $floorplan_target $floorplan_tolerance]
} else {
  judge [expr {$utilization <= $later_ceiling}] [format "utilization %.2f%% ((cells + SRAMs) / core) is at most %.0f%%" $utilization $later_ceiling]
}

finish
