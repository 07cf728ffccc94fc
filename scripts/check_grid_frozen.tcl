# Power grid comparison of two revisions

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
    puts "grid_frozen: FAIL ($::failures failed, $::passes passed)"
    exit 1
  }
  puts "grid_frozen: PASS ($::passes passed)"
  exit 0
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layer_names [setting GRID_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}]
set difference_limit [setting GRID_MAX_DIFFERENCES 20]

# Read both databases
# The second revision goes into a database of its own, since read_db takes
# only one design per session.
set revisions {A B}
foreach revision $revisions {
  set variable GRID_DB_$revision
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    judge 0 "$variable names an existing database ([setting $variable unset])"
    finish
  }
  set path [file normalize $::env($variable)]
  set start [clock milliseconds]
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
    judge 0 "revision $revision database $path can be read"
    finish
  }
  set block($revision) [[$database getChip] getBlock]
  set tech($revision) [$database getTech]
  puts [format "Revision %s: %s (read in %.1f s)" $revision $path [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Check the units and layers
set dbu [$block(A) getDbUnitsPerMicron]
judge [expr {$dbu == [$block(B) getDbUnitsPerMicron]}] "both databases have $dbu database units per micron ([$block(B) getDbUnitsPerMicron] in B)"
foreach revision $revisions {
  set missing {}
  foreach name $layer_names {
    if {[$tech($revision) findLayer $name] eq "NULL"} {
      lappend missing $name
    }
  }
  judge [expr {![llength $missing]}] "revision $revision has the layers $layer_names (missing: [expr {[llength $missing] ? $missing : "none"}])"
}
if {$failures} {
  finish
}

# Find the supply nets
foreach revision $revisions {
  set supplies($revision) {}
  foreach net [$block($revision) getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies($revision) [$net getName]
    }
  }
  set supplies($revision) [lsort $supplies($revision)]
}
foreach name {VDD VSS} {
  foreach revision $revisions {
    judge [expr {$name in $supplies($revision)}] "revision $revision has supply net $name"
  }
}
judge [expr {$supplies(A) eq $supplies(B)}] "both revisions have the supply nets $supplies(A) (B: $supplies(B))"
if {$failures} {
  finish
}

# Collect the special wires and vias on the compared layers
# A via counts when either of its metal layers is compared. Each shape is a
# key of net, layer or via name, box and shape type; the value counts
# repeats, so a duplicated shape is a difference too.
proc collect {block names} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set type [$box getWireShapeType]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          if {$bottom ni $names && $top ni $names} {
            continue
          }
          set key [list $net_name via [$via getName] $bottom $top {*}[$box getViaXY] $rect $type]
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $names} {
            continue
          }
          set key [list $net_name wire $layer $rect $type]
        }
        dict incr shapes $key
      }
    }
  }
  return $shapes
}

# Count the shapes by layer
# A via is counted on its lower metal layer.
proc tally {shapes} {
  set counts [dict create]
  dict for {key count} $shapes {
    lassign $key net kind name bottom
    if {$kind eq "via"} {
      dict incr counts "$bottom vias" $count
    } else {
      dict incr counts "$name wires" $count
    }
  }
  return $counts
}

foreach revision $revisions {
  set start [clock milliseconds]
  set shapes($revision) [collect $block($revision) $layer_names]
  set total($revision) [tcl::mathop::+ 0 {*}[dict values $shapes($revision)]]
  puts [format "Revision %s: %d supply shapes on %s (collected in %.1f s)" $revision $total($revision) [join $layer_names ", "] [expr {([clock milliseconds] - $start) / 1000.0}]]
  set counts [tally $shapes($revision)]
  foreach name $layer_names {
    set wires [expr {[dict exists $counts "$name wires"] ? [dict get $counts "$name wires"] : 0}]
    set vias [expr {[dict exists $counts "$name vias"] ? [dict get $counts "$name vias"] : 0}]
    puts [format "  %-8s %7d wires %7d vias up" $name $wires $vias]
  }
}
judge [expr {$total(A) > 0 && $total(B) > 0}] "supply shapes found in both revisions (A $total(A), B $total(B))"

# Compare the shapes
proc describe {key dbu} {
  if {[lindex $key 1] eq "via"} {
    lassign $key net kind name bottom top x y rect type
    return [format "%s via %s (%s to %s) at (%.3f, %.3f) um, box %s, %s" $net $name $bottom $top \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [box_text $rect $dbu] $type]
  }
  lassign $key net kind layer rect type
  return [format "%s %s wire, box %s, %s" $net $layer [box_text $rect $dbu] $type]
}

proc box_text {rect dbu} {
  lassign $rect x0 y0 x1 y1
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set start [clock milliseconds]
set differences {}
foreach {this other} {A B B A} {
  dict for {key count} $shapes($this) {
    set found [expr {[dict exists $shapes($other) $key] ? [dict get $shapes($other) $key] : 0}]
    if {$count > $found} {
      set where [expr {$found ? "$count in $this, $found in $other" : "only in $this"}]
      lappend differences [list $key $where]
    }
  }
}
set compared [expr {max($total(A), $total(B))}]
puts [format "Compared in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Print the differences
set shown 0
foreach difference [lsort -index 0 $differences] {
  if {$shown == $difference_limit} {
    puts "  ... [expr {[llength $differences] - $shown}] more not printed"
    break
  }
  lassign $difference key where
  puts "  differs ($where): [describe $key $dbu]"
  incr shown
}
judge [expr {![llength $differences]}] "supply wires and vias on [lindex $layer_names 0] to [lindex $layer_names end] are identical in both revisions ([llength $differences] differences over $compared shapes)"

finish
