# Clock tree finishing and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::start [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising clk_dsp arrival at a pin, midway between early and late as the port
# budgets count it, in ns; empty if none arrives
proc clock_arrival {iterm {corner slow}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk_dsp \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Time the tree as built
set_propagated_clock [all_clocks]
update_arrivals
utl::info FLW 946 "Timed the built tree ([elapsed])."

# Find the registers that capture each SRAM's read data
set ::capture_pins [dict create]
dict for {name root} $::sram_clock_roots {
  set endpoints [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]
  set clocks {}
  foreach endpoint $endpoints {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL"} {
      continue
    }
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend clocks $clock_pin
    }
  }
  if {![llength $clocks]} {
    utl::error FLW 947 "No register captures the read data of $name."
  }
  dict set ::capture_pins $name [lsort -unique $clocks]
}

proc capture_arrival {name {corner slow}} {
  set sum 0.0
  set count 0
  foreach iterm [dict get $::capture_pins $name] {
    set arrival [clock_arrival $iterm $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# List the buffered nets of each SRAM's clock tree with their arrivals
# Only buffer outputs count, so that no SRAM hangs below a clock gate or an
# inverter.
set tree_nets [dict create]
foreach root [lsort -unique [dict values $::sram_clock_roots]] {
  set queue [list [$block findNet $root]]
  set candidates {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set arrival [clock_arrival $driver]
      if {$arrival ne ""} {
        set box [[$driver getInst] getBBox]
        lappend candidates [list $net $arrival [$box xMin] [$box yMin]]
      }
    }
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      set output [$inst getFirstOutput]
      if {[string match "sg13g2_buf*" [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  dict set tree_nets $root $candidates
}

# Hang each SRAM clock pin on the tree about 0.5 ns ahead of its capture registers
# Each round takes the latest buffered net that still leaves the full lead,
# counting the wire delay last seen for that SRAM, with 0.1 ns charged for
# every 100 um of distance. A net keeps at most 8 sinks. Rounds stop once the
# choice repeats.
set lead 0.5
set wire_delay [dict create]
set chosen [dict create]
dict for {name root} $::sram_clock_roots {
  dict set wire_delay $name 0.0
  dict set chosen $name ""
}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  dict for {name root} $::sram_clock_roots {
    set clock_pin [[$block findInst $name] findITerm A_CLK]
    lassign [centre_of $clock_pin] x y
    set target [expr {[capture_arrival $name] - $lead - [dict get $wire_delay $name]}]
    set best ""
    set best_cost 1e9
    foreach candidate [dict get $tree_nets $root] {
      lassign $candidate net arrival net_x net_y
      if {$net ne [$clock_pin getNet] && [llength [sinks_of $net]] >= 8} {
        continue
      }
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.001 * $distance}]
      if {$arrival > $target} {
        set cost [expr {$cost + 1.0}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best eq ""} {
      utl::error FLW 948 "No clock net with room for $name."
    }
    if {[lindex $best 0] ne [$clock_pin getNet]} {
      if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
      }
      $clock_pin connect [lindex $best 0]
      set changed 1
    }
    dict set chosen $name $best
  }
  if {!$changed} {
    break
  }
  update_arrivals
  dict for {name candidate} $chosen {
    set arrival [clock_arrival [[$block findInst $name] findITerm A_CLK]]
    dict set wire_delay $name [expr {$arrival - [lindex $candidate 1]}]
  }
  utl::info FLW 949 "Chose the SRAM clock nets, round $round ([elapsed])."
}

# Delay the SRAMs that lead by more than 0.6 ns
# One buffer next to the SRAM clock pin is kept where it brings the lead
# nearer to 0.5 ns.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffered {}
dict for {name candidate} $chosen {
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  set sram_lead [expr {[capture_arrival $name] - [clock_arrival $clock_pin]}]
  if {$sram_lead <= $lead + 0.1} {
    continue
  }
  set tree_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_delay"]
  set delayed_net [odb::dbNet_create $block "${name}_clock_delayed"]
  $delayed_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $delayed_net
  $clock_pin disconnect
  $clock_pin connect $delayed_net
  lassign [centre_of $clock_pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered [list $name $sram_lead $buffer $tree_net $delayed_net]
}
if {[llength $buffered]} {
  update_arrivals
  set removed 0
  foreach entry $buffered {
    lassign $entry name old_lead buffer tree_net delayed_net
    set clock_pin [[$block findInst $name] findITerm A_CLK]
    set new_lead [expr {[capture_arrival $name] - [clock_arrival $clock_pin]}]
    if {abs($new_lead - $lead) >= abs($old_lead - $lead)} {
      $clock_pin disconnect
      $clock_pin connect $tree_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed_net
      incr removed
    }
  }
  if {$removed} {
    update_arrivals
  }
  utl::info FLW 957 "Delayed [expr {[llength $buffered] - $removed}] SRAM clocks by one buffer ([elapsed])."
}
dict for {name candidate} $chosen {
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  utl::info FLW 950 [format "%s clock arrives %.3f ns ahead of its %d capture registers." $name [expr {[capture_arrival $name] - [clock_arrival $clock_pin]}] [llength [dict get $::capture_pins $name]]]
}

# Clone the buffer that drives a clock net and give the clone the far half of
# the net's sinks. A full parent net is split first, so that every net keeps
# at most 8 sinks; one that no buffer drives is left as it is.
proc split_clock_net {block net} {
  set leaf [[driver_of $net] getInst]
  set parent_net [[$leaf findITerm A] getNet]
  set parent_driver [driver_of $parent_net]
  if {[llength [sinks_of $parent_net]] >= 8 && $parent_driver ne "NULL" && [string match "sg13g2_buf*" [[[$parent_driver getInst] getMaster] getName]]} {
    split_clock_net $block $parent_net
    set parent_net [[$leaf findITerm A] getNet]
  }

  set entries [lmap sink [sinks_of $net] {list {*}[centre_of $sink] $sink}]
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $entries] [expr {[llength $entries] / 2}] end]

  set name "[$leaf getName]_split"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    append name _split
  }
  set clone [odb::dbInst_create $block [$leaf getMaster] $name]
  set clone_net [odb::dbNet_create $block "${name}_net"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $parent_net
  [$clone findITerm X] connect $clone_net
  set x_sum 0
  set y_sum 0
  foreach entry $moved {
    lassign $entry x y sink
    $sink disconnect
    $sink connect $clone_net
    incr x_sum $x
    incr y_sum $y
  }
  $clone setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $clone setPlacementStatus PLACED
  incr ::clock_splits
}

# Leave room on the leaves of the registers that a revision may extend
# A leaf that clocks a tracker lane's registers, or a strain fitter's
# history, held target or result registers, and has more than 6 sinks is
# split in two by location. New flip-flops can then join a leaf next to
# their logic within the fanout limit of 8.
set patterns {*u_tracker.u_lane* *u_strain_fitter*history* *u_strain_fitter*hold_* *u_strain_fitter*res_*}
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [sinks_of $net]
  if {[llength $sinks] <= 6} {
    continue
  }
  set covered 0
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$sink getInst] getName]]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend leaves $net
  }
}
set ::clock_splits 0
foreach net $leaves {
  split_clock_net $block $net
}

# Split the buffered clock nets that the tree builder left over the limit
# It gave the root buffer of some gated subtrees of 64 to 72 registers 16
# sinks, and Liberty's fanout limit of 8 holds for clocks as well.
for {set round 0} {$round < 4} {incr round} {
  set over {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [sinks_of $net]] > 8
        && [string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
      lappend over $net
    }
  }
  foreach net $over {
    split_clock_net $block $net
  }
}
set crowded 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [sinks_of $net]] > 8} {
    incr crowded
  }
}
utl::info FLW 954 "Split [llength $leaves] clock leaves to at most 6 sinks with $::clock_splits buffers; $crowded clock nets drive more than 8."

# Read the constraints again with the tree in place
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(DSE_FLOW_SDC)
estimate_parasitics -placement
utl::info FLW 955 [format "Mean clk_dsp register arrival %.3f ns at the slow corner (%s)." [mean_clock_arrival clk_dsp slow] [elapsed]]

# Repair setup and hold on the built tree
repair_timing_helper
utl::info FLW 956 "Repaired timing ([elapsed])."

# Take out the rebuffer chains
# Setup repair strings single-load buffers along some paths and then fails on
# them (one tracker angle path carried 40). Removing them gained 0.44 ns of
# setup, and hold is repaired again afterwards. Note that remove_buffers with
# no names strips every buffer, the clock tree included.
set chains {}
foreach inst [$block getInsts] {
  if {[string match "rebuffer*" [$inst getName]] && [llength [sinks_of [[$inst getFirstOutput] getNet]]] == 1} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains]} {
  remove_buffers {*}$chains
  repair_timing_helper -hold
}
utl::info FLW 958 "Removed [llength $chains] rebuffer cells with a single load ([elapsed])."
detailed_placement
check_placement -verbose
update_arrivals
foreach corner {slow fast} {
  dict for {name root} $::sram_clock_roots {
    set clock_pin [[$block findInst $name] findITerm A_CLK]
    utl::info FLW 959 [format "%s clock leads its capture registers by %.3f ns at the %s corner." $name [expr {[capture_arrival $name $corner] - [clock_arrival $clock_pin $corner]}] $corner]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
