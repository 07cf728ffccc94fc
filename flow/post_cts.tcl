# Clock tree finishing and timing repair

# Time the ports from the registers' mean clock arrival now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(DSE_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# Latest clock arrival at a pin, in ns; empty where no clock arrives
proc late_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return ""
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {abs($arrival) > 1000.0} {
    return ""
  }
  return $arrival
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Measure the clk_dsp registers' mean clock arrival at the slow corner
set sum 0.0
set count 0
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  set name [get_full_name $pin]
  if {[string match "*/A_CLK" $name]} {
    continue
  }
  set arrival [late_arrival $name]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {!$count} {
  utl::error FLW 940 "No clk_dsp register has a clock arrival."
}
set register_arrival [expr {$sum / $count}]
utl::info FLW 941 [format "Mean register clock arrival %.3f ns over %d registers." $register_arrival $count]

# Give the SRAMs their clock lead
# Each SRAM clock pin climbs the tree, one buffer at a time, while that
# brings its arrival nearer to 0.5 ns ahead of the registers. The lead gains
# read-path setup and cuts the SRAMs' large input hold at the same time.
set lead 0.5
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set target [expr {$register_arrival - $lead}]
  while {1} {
    set here [late_arrival [$clock_pin getName]]
    set driver [driver_of [$clock_pin getNet]]
    if {$here eq "" || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
    set leaf_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent_net
    estimate_parasitics -placement
    set there [late_arrival [$clock_pin getName]]
    if {$there eq "" || abs($there - $target) >= abs($here - $target)} {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      estimate_parasitics -placement
      break
    }
  }
  utl::info FLW 942 [format "%s clock arrives %.3f ns ahead of the registers." [$inst getName] [expr {$register_arrival - [late_arrival [$clock_pin getName]]}]]
}

# Leave room on the leaves of the registers that a revision may extend
# Leaves that clock the tracker lanes' decision and result registers or the
# strain fitters' history keep at most 6 sinks, so that new flip-flops can
# join an existing leaf within the fanout limit of 8.
set patterns {*u_tracker.u_lane* *u_strain_fitter*history*}
set split 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match "clkbuf*" [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set covered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          set covered 1
        }
      }
    }
  }
  if {!$covered || [llength $sinks] <= 6} {
    continue
  }

  # Clone the leaf buffer and give the clone half of the sinks
  set leaf [$driver getInst]
  set clone [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_split"]
  set clone_net [odb::dbNet_create $block "[$net getName]_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$leaf findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  lassign [$leaf getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  foreach iterm [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr split
}
utl::info FLW 943 "Split $split clock leaves to at most 6 sinks."
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
