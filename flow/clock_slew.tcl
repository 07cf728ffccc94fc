# SRAM clock pin slew on the routed database

# The tree builder can hang a distant sink on a small leaf buffer, and the
# resizer's design repair leaves clock nets alone. On the tree of commit
# 9334d60, clknet_leaf_50_clk_dsp (an sg13g2_buf_2 with 0.14 pF of wire to
# four sinks up to 450 um apart) gave a current bank's clock pin 0.689 ns of
# slew at the slow corner, over the SRAM's Liberty limit of 0.595 ns. Each
# SRAM clock pin over 90% of its limit at the slow corner's extracted
# parasitics gets its leaf buffer upsized along CTS_BUF_LIST. Only the
# upsized buffers move, to the nearest legal site, and only their nets are
# routed again.
set ::start [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/antenna_repair.tcl
set results $::env(RESULTS_DIR)
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

set slew_share 0.9
set sizes $::env(CTS_BUF_LIST)

# Load the slow corner
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(DSE_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $results/5_4_eco_max.spef

# The Liberty slew limit of a pin, in the library's time unit (ns)
proc pin_slew_limit {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    set fh [open $file]
    set text [read $fh]
    close $fh
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"?1ns"?} $text]} {
      utl::error FLW 923 "The Liberty of $master does not count time in ns."
    }
    set pattern [string map [list PIN $pin] {pin\s*\(\s*"?PIN"?\s*\)\s*\{[^{}]*max_transition\s*:\s*"?([0-9.eE+-]+)}]
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  utl::error FLW 924 "No slew limit in Liberty for $master/$pin."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

remove_fillers
source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl
global_route -start_incremental

# Upsize the leaf buffer of each SRAM clock pin over its share of the limit
set changed {}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set limit [pin_slew_limit [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    set pin [get_pins $name]
    set before [get_property $pin slew_max]
    while {[get_property $pin slew_max] > $slew_share * $limit} {
      set driver [driver_of $net]
      set size [expr {$driver eq "NULL" ? -1 : [lsearch -exact $sizes [[$driver getMaster] getName]]}]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        utl::error FLW 925 "$name: slew [get_property $pin slew_max] ns over $slew_share of $limit ns, and its driver cannot be upsized."
      }
      replace_cell [$driver getName] [lindex $sizes [expr {$size + 1}]]
      lappend changed $driver
    }
    if {[get_property $pin slew_max] != $before} {
      utl::info FLW 926 "$name: slew $before -> [get_property $pin slew_max] ns (limit $limit ns), [[driver_of $net] getName] now [[[driver_of $net] getMaster] getName]."
    }
  }
}
if {$sram_count == 0} {
  utl::error FLW 927 "Found no SRAM."
}
set changed [lsort -unique $changed]
utl::info FLW 928 "Upsized [llength $changed] clock buffers at $sram_count SRAMs ([elapsed])."

# Move only the upsized buffers to legal sites
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route the nets of the upsized buffers again
set touched [dict create]
foreach inst $changed {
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
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_clock_slew_drc.rpt
repair_antennas_routed $::env(REPORTS_DIR)/5_4_clock_slew_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_route.odb
utl::info FLW 929 "Wrote the database with [dict size $touched] rerouted nets ([elapsed])."
