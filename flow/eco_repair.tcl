# Repair on the routed database, at extracted parasitics

# The finished database goes in, with the SPEF of each corner that
# flow/eco_extract.tcl wrote from it in a session of its own. At those
# parasitics the script
#   - buffers every SRAM output whose load is over 80% of its Liberty limit,
#     since repair_design leaves nets that an SRAM drives alone,
#   - repairs slew, load and fanout with the flow's 20% margins,
#   - repairs setup and hold with small margins,
# with the router in incremental mode, reroutes the nets whose pins were
# added, moved or resized, repairs antennas, fills, and writes the result
# over 5_route.odb for a second finish.
set ::start [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/antenna_repair.tcl
source $flow_dir/macro_diodes.tcl
set results $::env(RESULTS_DIR)
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Margins of this repair. Run 10 kept only +0.035 ns of hold at the fast
# corner after a repair to 0.03 ns, so hold is repaired to the flow's 0.05.
set cap_share 0.8
set setup_margin 0.1
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 0.05
set round $::env(ECO_ROUND)

# Load both corners
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(DSE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The parasitics of each corner
read_spef -corner slow $results/5_4_eco_max.spef
read_spef -corner fast $results/5_4_eco_min.spef

proc report_state {label} {
  utl::info FLW 975 "$label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "Before the repair"

# The Liberty limit of each SRAM output, in farads
proc sram_output_limits {masters} {
  set limits [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    set fh [open $file]
    set text [read $fh]
    close $fh
    set found 0
    foreach master $masters {
      if {[regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale unit]} {
      continue
    }
    set factor [dict get {pf 1e-12 ff 1e-15 PF 1e-12 FF 1e-15} $unit]
    foreach {-> name body} [regexp -all -inline {(?:pin|bus)\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)\s*\{([^{}]*)} $text] {
      if {[regexp {direction\s*:\s*output} $body] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $body -> value]} {
        dict set limits $name [expr {$value * $scale * $factor}]
      }
    }
  }
  return $limits
}

# Note where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Put a buffer at the driver pin of a net and move its loads behind it;
# the detailed placer legalises it next to the pin. (insert_buffer of this
# OpenROAD crashed in its name uniquifier on this flat block.)
proc buffer_after {net driver master name} {
  set block [ord::get_db_block]
  set out [odb::dbNet_create $block "${name}_net"]
  set buffer [odb::dbInst_create $block $master $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $out
    }
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer each SRAM output whose load is over its share of the limit, with
# the buffer at the output pin, so that the SRAM drives a short wire
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set limits [sram_output_limits [lsort -unique $masters]]
set slow [sta::find_scene slow]
set buffered 0
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} [$mterm getName] ""]
    if {![dict exists $limits $bus]} {
      utl::error FLW 976 "No load limit in Liberty for [$inst getName]/[$mterm getName]."
    }
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    set net [get_nets -of_objects $pin]
    set load [$net capacitance $slow max]
    if {$load > $cap_share * [dict get $limits $bus]} {
      buffer_after [$iterm getNet] $iterm $buffer_master "eco${round}_sram_buf_$buffered"
      utl::info FLW 977 "Buffered [$inst getName]/[$mterm getName]: [format %.1f [expr {$load * 1e15}]] fF."
      incr buffered
    }
  }
}
if {$sram_count == 0 || [dict size $limits] == 0} {
  utl::error FLW 978 "Found $sram_count SRAMs and [dict size $limits] output limits."
}
utl::info FLW 979 "Buffered $buffered SRAM outputs of $sram_count SRAMs."

remove_fillers
source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl
global_route -start_incremental
# Where a revision holds revision A's cells in place (ECO_HOLD_PLACED), the
# repair swaps no pins: the parasitics read from the SPEF belong to the
# pins as they were routed, so a swapped pin reads a wire that it no longer
# has, and run 24's two rounds each lost about 0.3 ns of the repaired slack
# once the swapped and resized nets were routed again
#
# Such a revision also neither removes nor inserts buffers in the setup
# repair, which then resizes only. Both moves build a buffer tree from the
# incremental global route, which in run 28's revision B ECO held only part
# of some nets: buffer removal crashed (signal 11 in Resizer::stitchTrees)
# and rebuffering stopped on RSZ-0074 ("found route to 1 pins, expected 2"),
# both after resizing alone had repaired the slack to +0.292 ns. The
# removed buffers would also be revision A's cells, which the ECO keeps.
set setup_options {}
if {[info exists ::env(ECO_HOLD_PLACED)]} {
  lappend setup_options -skip_pin_swap -skip_buffer_removal -skip_buffering
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin $setup_margin {*}$setup_options -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# A diode beside each SRAM input and each input that an SRAM drives, where
# the repair's buffers left such a pin without one (flow/macro_diodes.tcl);
# the new diodes are new cells, so the placer legalizes them and their nets
# are rerouted below
place_macro_diodes

# Hold the clock tree in place where a revision keeps it frozen
set held {}
if {[info exists ::env(ECO_FREEZE_CLOCK)]} {
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  utl::info FLW 939 "Held [llength $held] clock tree cells in place."
}
# Hold every cell that the repair left as it was, so that the detailed
# placer moves only the new and resized cells (run 24: legalizing 41
# upsized cells moved 53 cells of revision A)
if {[info exists ::env(ECO_HOLD_PLACED)]} {
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      incr kept
    }
  }
  utl::info FLW 935 "Held $kept unchanged cells in place."
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
macro_diode_report
report_state "After the repair, before rerouting"
utl::info FLW 971 "Repaired at extracted parasitics ([elapsed])."

# Drop the wires of every net whose pins were added, moved or resized
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 980 "Round $round changed $changed cells."
utl::info FLW 972 "Rerouting [dict size $touched] nets whose pins changed."
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Repair antennas that the new wires break
repair_antennas_routed $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_route.odb
utl::info FLW 973 "Wrote the repaired database ([elapsed])."
