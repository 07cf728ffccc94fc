# Integration notes against the layout

fconfigure stdout -buffering line
set passes 0
set failures 0

proc pass {message} {
  incr ::passes
  puts "  ok    $message"
}

proc fail {message} {
  incr ::failures
  puts "  FAIL  $message"
}

proc finish {} {
  puts ""
  if {$::failures} {
    puts "check_integration: FAIL ($::failures failed, $::passes passed)"
    exit 1
  }
  puts "check_integration: PASS ($::passes passed)"
  exit 0
}

foreach name {CHECK_DB CHECK_DOC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "check_integration: $name must name an existing file"
    incr failures
    finish
  }
}

# Read the simple tables of the notes
# Each table is a list of rows, each row a list of cells. A line whose first
# column is blank continues the row above it. A border needs two columns, so
# that a title's underline is not taken for one.
proc read_tables {path} {
  set stream [open $path]
  fconfigure $stream -encoding utf-8
  set lines [split [read $stream] "\n"]
  close $stream

  set tables {}
  set borders 0
  foreach line $lines {
    if {[regexp {^=+( +=+)+\s*$} $line]} {
      if {$borders == 0} {
        set starts {}
        foreach span [regexp -all -inline -indices {=+} $line] {
          lappend starts [lindex $span 0]
        }
        set rows {}
      }
      incr borders
      if {$borders == 3} {
        lappend tables $rows
        set borders 0
      }
      continue
    }
    if {$borders == 0 || [string trim $line] eq ""} {
      continue
    }
    set cells {}
    for {set i 0} {$i < [llength $starts]} {incr i} {
      set from [lindex $starts $i]
      set to [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}]] - 1 : "end"}]
      lappend cells [string trim [string range $line $from $to]]
    }
    if {[lindex $cells 0] eq "" && [llength $rows]} {
      set last [lindex $rows end]
      set joined {}
      foreach old $last new $cells {
        lappend joined [string trim "$old $new"]
      }
      lset rows end $joined
    } else {
      lappend rows $cells
    }
  }
  return $tables
}

# Find the table whose header row is exactly the given titles
proc find_table {tables header} {
  set found {}
  foreach table $tables {
    if {[lindex $table 0] eq $header} {
      lappend found [lrange $table 1 end]
    }
  }
  if {[llength $found] != 1} {
    fail "the notes hold exactly one table headed \"[join $header {, }]\" ([llength $found] found)"
    finish
  }
  return [lindex $found 0]
}

puts "Notes: $::env(CHECK_DOC)"
set tables [read_tables $::env(CHECK_DOC)]
set pin_rows [find_table $tables [list Edge Order Pins Layer "First (\u00b5m)" "Last (\u00b5m)"]]
set sram_rows [find_table $tables [list Instance Master "x (\u00b5m)" "y (\u00b5m)" Orientation]]

puts "Database: $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tolerance 0.005

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Collect the signal pins of the database by edge
# The offset is the pin's centre along its edge from the die's south-west
# corner. Rows run north to south on the west and east edges and west to
# east on the others.
set pins [dict create]
set edge_pins [dict create West {} East {} South {} North {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set edge West
    set offset $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge East
    set offset $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge South
    set offset $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge North
    set offset $x
  } else {
    fail "[$bterm getName] lies on no edge of the die"
    continue
  }
  dict set pins [$bterm getName] [list $edge $offset $layer]
  dict lappend edge_pins $edge [list $offset [$bterm getName]]
}

proc database_order {edge} {
  set entries [dict get $::edge_pins $edge]
  if {$edge in {West East}} {
    set entries [lsort -real -decreasing -index 0 $entries]
  } else {
    set entries [lsort -real -increasing -index 0 $entries]
  }
  return [lmap entry $entries {lindex $entry 1}]
}

# Expand a cell such as rf0_data[0:15] into its pin names
proc expand {cell} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $cell -> base from to]} {
    set step [expr {$to >= $from ? 1 : -1}]
    set names {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $cell]
}

puts "Pin order"
set table_pins [dict create]
foreach row $pin_rows {
  lassign $row edge order cell layer first last
  set names [expand $cell]
  set label "$edge $order ($cell)"
  if {![string is integer -strict $order]} {
    fail "$label has no whole order number"
    continue
  }
  if {![string is double -strict $first] || ![string is double -strict $last]} {
    fail "$label has offsets $first and $last"
    continue
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set wrong {}
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    dict lappend table_pins $edge [list $order $i $name]
    if {![dict exists $pins $name]} {
      lappend wrong "$name is no signal pin of the database"
      continue
    }
    lassign [dict get $pins $name] pin_edge pin_offset pin_layer
    set expected [expr {$first + $i * $step}]
    if {$pin_edge ne $edge} {
      lappend wrong "$name is on the [string tolower $pin_edge] edge"
    } elseif {abs($pin_offset - $expected) > $tolerance} {
      lappend wrong [format "%s is at %.2f um, the table puts it at %.2f um" $name $pin_offset $expected]
    }
    if {$pin_layer ne $layer} {
      lappend wrong "$name is on $pin_layer"
    }
  }
  if {[llength $wrong]} {
    fail "$label: [join [lrange $wrong 0 2] {; }][expr {[llength $wrong] > 3 ? " and [expr {[llength $wrong] - 3}] more" : ""}]"
  } else {
    pass [format "%s: %d pin%s on %s from %.2f to %.2f um" $label $count [expr {$count > 1 ? "s" : ""}] $layer $first $last]
  }
}

# Compare each edge's order as a whole
foreach edge {West East South North} {
  set listed {}
  if {[dict exists $table_pins $edge]} {
    set listed [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $table_pins $edge]]] {lindex $entry 2}]
  }
  set placed [database_order $edge]
  if {![llength $listed] && ![llength $placed]} {
    continue
  }
  if {$listed eq $placed} {
    pass "[string tolower $edge] edge: the table's order is the database's ([llength $placed] pins)"
    continue
  }
  for {set i 0} {$i < max([llength $listed], [llength $placed])} {incr i} {
    if {[lindex $listed $i] ne [lindex $placed $i]} {
      break
    }
  }
  set table_name [expr {$i < [llength $listed] ? [lindex $listed $i] : "nothing"}]
  set database_name [expr {$i < [llength $placed] ? [lindex $placed $i] : "nothing"}]
  fail "[string tolower $edge] edge: pin [expr {$i + 1}] is $table_name in the table and $database_name in the database ([llength $listed] and [llength $placed] pins)"
}

puts "SRAM placement"
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set listed {}
foreach row $sram_rows {
  lassign $row name master x y orientation
  lappend listed $name
  if {![dict exists $macros $name]} {
    fail "$name is no macro of the database"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set inst_x [microns [$box xMin]]
  set inst_y [microns [$box yMin]]
  set wrong {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend wrong "master [[$inst getMaster] getName]"
  }
  if {![string is double -strict $x] || ![string is double -strict $y] || abs($inst_x - $x) > $tolerance || abs($inst_y - $y) > $tolerance} {
    lappend wrong [format "at (%.2f, %.2f) um, the table has (%s, %s)" $inst_x $inst_y $x $y]
  }
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "oriented [$inst getOrient], the table has $orientation"
  }
  if {[llength $wrong]} {
    fail "$name: [join $wrong {; }]"
  } else {
    pass "$name: $master at ($x, $y) um, $orientation"
  }
}
set missing [lmap name [lsort [dict keys $macros]] {expr {$name in $listed ? [continue] : $name}}]
if {[llength $missing]} {
  fail "macros missing from the table: [join $missing {, }]"
} else {
  pass "the table lists every macro of the database ([dict size $macros])"
}

finish
