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

# Group the clk_dsp register clock pins by the clock gate above them
# The walk runs from the clock port through buffers; a gate starts a group of
# its own, and the registers reached through buffers alone are "free".
proc clock_groups {block} {
  set groups [dict create free {}]
  set queue [list [list [[$block findBTerm clk_dsp] getNet] free]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net group
    set queue [lrange $queue 1 end]
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {[string match "sg13g2_buf*" $master] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $group]
      } elseif {[string match "sg13g2_*lgcp*" $master] && [[$sink getMTerm] getName] eq "CLK"} {
        dict set groups [$inst getName] {}
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [$inst getName]]
        }
      } elseif {[[$sink getMTerm] getName] eq "CLK"} {
        dict lappend groups $group $sink
      }
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [clock_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Lift the late clock gates
# The tree builder hangs each gate by its own estimate of the subtree below,
# and on the netlist of commit 9334d60 it hung four gates of 12 to 16
# registers about 0.6 ns (routed) after the free registers' mean, 0.15 ns
# after any other group, which set the longest insertion and the register
# skew. A gate whose registers' mean arrival is more than 0.30 ns after the
# free registers' mean takes its clock from the input net of the buffer that
# drives it, one tree level earlier; a second round lifts a gate that is
# still that late. A buffer left without sinks is removed. The repair below
# then times the new arrivals.
set lift_limit 0.30
for {set round 1} {$round <= 2} {incr round} {
  set groups [clock_groups $block]
  set free_mean [mean_arrival [dict get $groups free]]
  set lifted 0
  dict for {gate pins} $groups {
    if {$gate eq "free" || ![llength $pins]} {
      continue
    }
    set late [expr {[mean_arrival $pins] - $free_mean}]
    if {$late <= $lift_limit} {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 912 [format "Clock gate %s is %.3f ns late, but no buffer drives its clock." $gate $late]
      continue
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
      utl::warn FLW 913 [format "Clock gate %s is %.3f ns late, but its buffer %s has no clock input net." $gate $late [$buffer getName]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    incr lifted
    utl::info FLW 914 [format "Clock gate %s was %.3f ns after the free registers; it now takes %s, above %s." $gate $late [$upper getName] [$buffer getName]]
    if {![llength [sinks_of $net]]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  if {!$lifted} {
    break
  }
  update_arrivals
}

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
    if {$driver ne "NULL" && [clock_arrival $driver] ne ""} {
      lappend candidates [list $net $driver]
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

# Give each SRAM clock pin a buffer of its own
# The pin hangs on whichever tree net gives it its lead. On the netlist of
# commit 9334d60 that was a leaf whose sg13g2_buf_2 also drove wire to sinks
# 450 um apart, and the routed pin's slew reached 0.689 ns against its
# 0.595 ns limit. With an sg13g2_buf_2 next to the pin, the pin's slew no
# longer depends on that net, and the rounds below choose the net for the
# buffer's input, counting the buffer's delay with the wire's.
set local_master [[ord::get_db] findMaster sg13g2_buf_2]
set hang_pins [dict create]
dict for {name root} $::sram_clock_roots {
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  set buffer [odb::dbInst_create $block $local_master "${name}_clock_buffer"]
  set local_net [odb::dbNet_create $block "${name}_clock_local"]
  $local_net setSigType CLOCK
  [$buffer findITerm X] connect $local_net
  $clock_pin connect $local_net
  lassign [$clock_pin getAvgXY] found x y
  if {!$found} {
    lassign [centre_of $clock_pin] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set hang_pins $name [$buffer findITerm A]
}

# Hang each SRAM clock pin on the tree about 0.5 ns ahead of its capture registers
# Each round takes the latest buffered net that still leaves the full lead,
# counting the buffer and wire delay last measured for that SRAM, at each
# net's arrival as it stands after the last round. The distance to a net is
# that from the SRAM's buffer to the nearest cell on the net, charged at
# 0.1 ns for every 100 um, and a net more than 200 um away costs 0.5 ns
# more, since a long branch loads the net's driver and moves every sink on
# it. A net keeps at most 8 sinks. Rounds stop once the choice repeats,
# after at most five, and each SRAM then keeps the net whose measured lead
# came nearest to 0.5 ns.
proc near_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[string match "*_clock_buffer" [[$iterm getInst] getName]]} {
      continue
    }
    lassign [centre_of $iterm] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set lead 0.5
# How far a lead is from 0.5 ns, where a lead under 0.45 ns counts 10 ns
# more, since a lead over 0.5 ns can still be trimmed by delay buffers
proc lead_miss {sram_lead} {
  if {$sram_lead < 0.45} {
    return [expr {10.0 + 0.45 - $sram_lead}]
  }
  return [expr {abs($sram_lead - 0.5)}]
}
set wire_delay [dict create]
set chosen [dict create]
set best_seen [dict create]
dict for {name root} $::sram_clock_roots {
  dict set wire_delay $name 0.0
  dict set chosen $name ""
}
for {set round 1} {$round <= 5} {incr round} {
  set changed 0
  set net_arrival [dict create]
  dict for {root candidates} $tree_nets {
    foreach candidate $candidates {
      lassign $candidate net driver
      dict set net_arrival [$net getName] [clock_arrival $driver]
    }
  }
  dict for {name root} $::sram_clock_roots {
    set clock_pin [dict get $hang_pins $name]
    lassign [centre_of $clock_pin] x y
    set target [expr {[capture_arrival $name] - $lead - [dict get $wire_delay $name]}]
    set best ""
    set best_cost 1e9
    foreach candidate [dict get $tree_nets $root] {
      lassign $candidate net driver
      if {$net ne [$clock_pin getNet] && [llength [sinks_of $net]] >= 8} {
        continue
      }
      set arrival [dict get $net_arrival [$net getName]]
      set distance [expr {[near_distance $net $x $y] / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.001 * $distance}]
      if {$arrival > $target} {
        set cost [expr {$cost + 1.0}]
      }
      if {$distance > 200} {
        set cost [expr {$cost + 0.5}]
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
    dict set wire_delay $name [expr {$arrival - [clock_arrival [lindex $candidate 1]]}]
    set sram_lead [expr {[capture_arrival $name] - $arrival}]
    set miss [lead_miss $sram_lead]
    if {![dict exists $best_seen $name] || $miss < [lindex [dict get $best_seen $name] 1]} {
      dict set best_seen $name [list $candidate $miss]
    }
    utl::info FLW 919 [format "Round %d: %s on %s (%d sinks), net arrival %.3f ns, lead %.3f ns." $round $name [[lindex $candidate 0] getName] [llength [sinks_of [lindex $candidate 0]]] [clock_arrival [lindex $candidate 1]] $sram_lead]
  }
  utl::info FLW 949 "Chose the SRAM clock nets, round $round ([elapsed])."
}

# Keep for each SRAM the net whose measured lead came nearest to 0.5 ns
set restored 0
dict for {name entry} $best_seen {
  lassign $entry candidate miss
  set clock_pin [dict get $hang_pins $name]
  if {[lindex $candidate 0] ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect [lindex $candidate 0]
    dict set chosen $name $candidate
    incr restored
  }
}
if {$restored} {
  update_arrivals
  utl::info FLW 918 "Took back the nearest lead seen for $restored SRAM clocks."
}

# Try the nets around the right arrival for an SRAM whose lead is short
# An SRAM whose lead is still under 0.45 ns tries, one at a time, up to
# four nets within 300 um that arrive before its target, counting its last
# measured buffer and wire delay, nearest to the target first; each is timed
# in place, and the SRAM keeps the net whose lead came nearest.
dict for {name root} $::sram_clock_roots {
  set clock_pin [dict get $hang_pins $name]
  set sram_pin [[$block findInst $name] findITerm A_CLK]
  set candidate [dict get $chosen $name]
  set best_net [lindex $candidate 0]
  set best_miss [lead_miss [expr {[capture_arrival $name] - [clock_arrival $sram_pin]}]]
  if {$best_miss < 10} {
    continue
  }
  set delay [expr {[clock_arrival $sram_pin] - [clock_arrival [lindex $candidate 1]]}]
  set target [expr {[capture_arrival $name] - $lead - $delay}]
  lassign [centre_of $clock_pin] x y
  set options {}
  foreach option [dict get $tree_nets $root] {
    lassign $option net driver
    set arrival [clock_arrival $driver]
    if {$net eq $best_net || [llength [sinks_of $net]] >= 8 || $arrival > $target} {
      continue
    }
    if {[near_distance $net $x $y] / double($dbu) > 300} {
      continue
    }
    lappend options [list [expr {$target - $arrival}] $net]
  }
  set tried 0
  foreach option [lrange [lsort -real -index 0 $options] 0 3] {
    set net [lindex $option 1]
    $clock_pin disconnect
    $clock_pin connect $net
    update_arrivals
    incr tried
    set miss [lead_miss [expr {[capture_arrival $name] - [clock_arrival $sram_pin]}]]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_net $net
    }
  }
  if {[$clock_pin getNet] ne $best_net} {
    $clock_pin disconnect
    $clock_pin connect $best_net
    update_arrivals
  }
  foreach option [dict get $tree_nets $root] {
    if {[lindex $option 0] eq $best_net} {
      dict set chosen $name $option
    }
  }
  utl::info FLW 920 [format "%s tried %d nets before its target and keeps %s, lead %.3f ns." $name $tried [$best_net getName] [expr {[capture_arrival $name] - [clock_arrival $sram_pin]}]]
}

# Delay the SRAMs that lead by more than 0.58 ns
# Up to six sg13g2_buf_2 in series go in before the SRAM's own buffer, one
# in each pass, and each is kept only where it brings the lead nearer to
# 0.5 ns.
set delays 0
set settled [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  set added {}
  dict for {name root} $::sram_clock_roots {
    set sram_pin [[$block findInst $name] findITerm A_CLK]
    set sram_lead [expr {[capture_arrival $name] - [clock_arrival $sram_pin]}]
    if {$sram_lead <= $lead + 0.08 || [dict exists $settled $name]} {
      continue
    }
    set hang_pin [dict get $hang_pins $name]
    set tree_net [$hang_pin getNet]
    set buffer [odb::dbInst_create $block $local_master "${name}_clock_delay_$pass"]
    set delayed_net [odb::dbNet_create $block "${name}_clock_delayed_$pass"]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $delayed_net
    $hang_pin disconnect
    $hang_pin connect $delayed_net
    lassign [[$hang_pin getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [list $name $sram_lead $buffer $tree_net $delayed_net]
  }
  if {![llength $added]} {
    break
  }
  update_arrivals
  set removed 0
  foreach entry $added {
    lassign $entry name old_lead buffer tree_net delayed_net
    set sram_pin [[$block findInst $name] findITerm A_CLK]
    set new_lead [expr {[capture_arrival $name] - [clock_arrival $sram_pin]}]
    if {abs($new_lead - $lead) >= abs($old_lead - $lead)} {
      set hang_pin [dict get $hang_pins $name]
      $hang_pin disconnect
      $hang_pin connect $tree_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed_net
      dict set settled $name 1
      incr removed
    } else {
      incr delays
    }
  }
  if {$removed} {
    update_arrivals
  }
}
utl::info FLW 957 "Put $delays delay buffers before the SRAM clock buffers ([elapsed])."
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

# Delay the early port registers
# The port registers are those on paths from the data inputs (resets, scan
# enable and test mode aside) and those that start paths to the outputs,
# as the clock report counts them. On the netlist of commit 9334d60 their
# spread at the slow corner was 0.52 ns (routed) against the plan's
# 0.50 ns, set by single registers below early gates or on early leaves.
# Each clk_dsp port register that arrives more than 0.40 ns before the
# latest one gets an sg13g2_buf_2 next to its clock pin, and a second round
# adds one more where that is still short. The repair below times the new
# arrivals.
set port_limit 0.40
set port_clock_pins [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_dsp_n hresetn scan_en test_mode}} {
    lappend data_inputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set port_clock_pins [[$iterm getInst] getName] $clock_pin
  }
}
update_arrivals
set port_delays 0
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [dict create]
  dict for {name clock_pin} $port_clock_pins {
    set arrival [clock_arrival $clock_pin]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  if {![dict size $arrivals]} {
    utl::error FLW 915 "No clk_dsp port register found."
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set delayed 0
  dict for {name arrival} $arrivals {
    if {$arrival >= $latest - $port_limit} {
      continue
    }
    set clock_pin [dict get $port_clock_pins $name]
    set tree_net [$clock_pin getNet]
    set suffix 1
    while {[$block findInst "${name}_clock_delay_$suffix"] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block $local_master "${name}_clock_delay_$suffix"]
    set delayed_net [odb::dbNet_create $block "${name}_clock_delayed_$suffix"]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $delayed_net
    $clock_pin disconnect
    $clock_pin connect $delayed_net
    lassign [centre_of $clock_pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delayed
    utl::info FLW 916 [format "Port register %s arrived %.3f ns before the latest one; one more buffer at its clock pin." $name [expr {$latest - $arrival}]]
  }
  incr port_delays $delayed
  if {!$delayed} {
    break
  }
  update_arrivals
}
set values {}
dict for {name clock_pin} $port_clock_pins {
  set arrival [clock_arrival $clock_pin]
  if {$arrival ne ""} {
    lappend values $arrival
  }
}
utl::info FLW 917 [format "Delayed %d port register clocks; clk_dsp port register spread %.3f ns over %d registers at the slow corner." $port_delays [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]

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
