# Functional ECO on the finished database of revision A

# Reads the patch that eco/netlist_diff.py wrote, adds its gates and
# registers next to the logic they join, rewires the changed pins, removes
# the logic that no longer drives anything, and reroutes only the touched
# nets. Macros, pins, the clock tree and the grid stay as they are, and no
# cell of revision A moves.
package require json
set ::start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fh [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $fh]]
close $fh
if {[llength [dict get $patch differences]] > 0} {
  utl::error FLW 960 "The patch does not reproduce the new netlist."
}

# Note every cell and its place before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers

# Start the incremental global route before any edit, so that the router
# tracks every new net as well as the changed ones
source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl
global_route -start_incremental

# Nets of the patch: a database net, a constant or a new net
set new_nets [dict create]
proc patch_net {ref} {
  global block new_nets patch
  if {[dict exists $ref net]} {
    set net [$block findNet [dict get $ref net]]
    if {$net eq "NULL"} {
      utl::error FLW 961 "No net [dict get $ref net] in the database."
    }
    return $net
  }
  if {[dict exists $ref const]} {
    set tie [expr {[dict get $ref const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    return [$block findNet [dict get $patch constants $tie]]
  }
  set name [dict get $ref new]
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block "eco_net_[dict size $new_nets]"]
  }
  return [dict get $new_nets $name]
}

set touched [dict create]
set added_loads [dict create]
proc connect_pin {inst pin net} {
  global touched added_loads
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "[$inst getName] has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  if {![string match "eco_net_*" [$net getName]] && ![$iterm isOutputSignal]} {
    dict lappend added_loads [$net getName] [list [$inst getName] $pin]
  }
}

# Add the gates
set added {}
set count 0
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  set inst [odb::dbInst_create $block $master "eco_cell_$count"]
  incr count
  foreach {pin ref} [dict get $gate pins] {
    connect_pin $inst $pin [patch_net $ref]
  }
  lappend added $inst
}

# Add the registers as scan flip-flops. Each joins a clock net of the same
# clock root as its peer (a register on its clock in the new netlist) that
# has room under the fanout limit of 8, preferring registers of its own
# group, and enters the scan chain just before the register it joins.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set roots [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend scan_flops $inst
  }
}
proc root_of {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $net]
  }
  return [dict get $roots $name]
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
# Scan-enable nets: every net on a scan flip-flop's SCE pin, which are one
# signal through the buffers of its tree
set enable_nets [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    dict lappend enable_nets [$net getName] $inst
  }
}
# The net of the nearest instance, of a list of instance and net pairs,
# whose net has room under the fanout limit
proc nearest_with_room {pairs location what} {
  lassign $location x y
  set best ""
  foreach {inst net} $pairs {
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 955 "No $what has room."
  }
  return [lindex $best 1]
}
proc enable_with_room {location} {
  global enable_nets block
  set pairs {}
  dict for {name insts} $enable_nets {
    set net [$block findNet $name]
    foreach inst $insts {
      lappend pairs $inst $net
    }
  }
  return [nearest_with_room $pairs $location "scan-enable net"]
}
# Database nets that a set of pins reads, through the new gates that drive
# them up to a depth
set new_drivers [dict create]
foreach gate [dict get $patch gates] {
  foreach {pin ref} [dict get $gate pins] {
    if {[dict exists $ref new] && $pin in {X Y Q Q_N}} {
      dict set new_drivers [dict get $ref new] $gate
    }
  }
}
proc data_nets {pins depth} {
  global new_drivers
  set nets {}
  foreach {pin ref} $pins {
    if {[dict exists $ref net]} {
      lappend nets [dict get $ref net]
    } elseif {$depth > 0 && [dict exists $ref new] && $pin ni {X Y Q Q_N} && [dict exists $new_drivers [dict get $ref new]]} {
      lappend nets {*}[data_nets [dict get [dict get $new_drivers [dict get $ref new]] pins] [expr {$depth - 1}]]
    }
  }
  return $nets
}
set flops {}
set register_names [dict create]
set anchored [dict create]
foreach flop [dict get $patch flops] {
  set name [dict get $flop name]
  set peer [$block findInst [dict get $flop clock_peer]]
  if {$peer eq "NULL"} {
    utl::error FLW 958 "No clock peer [dict get $flop clock_peer] for $name."
  }
  set root [root_of $peer]

  # Find where the register's data comes from in revision A, through the
  # new gates that drive it (two levels), so that a register whose input a
  # new gate drives sits near that gate's inputs and not at a far peer
  set xs {}
  set ys {}
  foreach name [data_nets [dict get $flop pins] 2] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  } else {
    set centre [$peer getLocation]
  }

  # Take the nearest register of the same clock root whose net has room
  set neighbour ""
  set best ""
  foreach inst $scan_flops {
    if {[root_of $inst] ne $root} {
      continue
    }
    set sinks [llength [[[$inst findITerm CLK] getNet] getITerms]]
    if {$sinks > 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set neighbour $inst
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 963 "No clock net of root $root has room for $name."
  }
  set master [$db findMaster sg13g2_sdfrbpq_1]
  set inst [odb::dbInst_create $block $master "eco_reg_[llength $flops]"]
  foreach {pin ref} [dict get $flop pins] {
    connect_pin $inst $pin [patch_net $ref]
  }
  if {[[$inst findITerm RESET_B] getNet] eq "NULL"} {
    connect_pin $inst RESET_B [$block findNet [dict get $patch constants sg13g2_tiehi]]
  }
  connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
  # Scan enable from the nearest net of its tree that has room
  set enable [[$neighbour findITerm SCE] getNet]
  if {[load_count $enable] >= 8} {
    set enable [enable_with_room [$neighbour getLocation]]
  }
  connect_pin $inst SCE $enable
  connect_pin $inst SCD [[$neighbour findITerm SCD] getNet]
  connect_pin $neighbour SCD [[$inst findITerm Q] getNet]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  dict set anchored [$inst getName] 1
  utl::info FLW 964 "Register [dict get $flop name] joins the clock net [[[$inst findITerm CLK] getNet] getName] (root $root) and the scan chain before [$neighbour getName]."
  dict set register_names [$inst getName] [dict get $flop name]
  lappend flops $inst
  lappend added $inst
}

# Rewire the changed pins and ports
set rewired 0
foreach item [dict get $patch reconnect] {
  set net [patch_net [dict get $item to]]
  if {[dict exists $item port]} {
    set bterm [$block findBTerm [dict get $item port]]
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $net
  } else {
    set inst [$block findInst [dict get $item inst]]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "No cell [dict get $item inst] in the database."
    }
    connect_pin $inst [dict get $item pin] $net
  }
  incr rewired
}
utl::info FLW 966 "Added [llength $added] cells, rewired $rewired pins ([elapsed])."


# Remove the logic that drives nothing any more, and its antenna diodes.
# A cell that the change frees takes the place of a new gate of its own
# kind whose connections lie within 60 um, where it stands: the ECO then
# adds no cell for that gate, and the freed cell does not move.
set removed 0
set reused {}
set reuse_reach [expr {60 * [$block getDefUnits]}]
proc data_centre {inst} {
  global added
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [lsearch -exact $added $owner] >= 0 || [$owner getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc reuse_for {dead} {
  global added reused reuse_reach touched
  set master [[$dead getMaster] getName]
  lassign [$dead getLocation] dx dy
  set best ""
  foreach inst $added {
    if {[[$inst getMaster] getName] ne $master || ![string match "eco_cell_*" [$inst getName]]} {
      continue
    }
    set centre [data_centre $inst]
    if {$centre eq ""} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}]
    if {$distance <= $reuse_reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    return 0
  }
  set new [lindex $best 1]
  foreach iterm [$dead getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  foreach iterm [$new getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect_pin $dead $pin $net
    }
  }
  set index [lsearch -exact $added $new]
  set added [lreplace $added $index $index]
  utl::info FLW 953 "[$dead getName], freed by the change, takes the place of [$new getName] ($master)."
  odb::dbInst_destroy $new
  lappend reused $dead
  return 1
}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    # Leave the clock tree, its dummy loads included
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded && ![string match "clkbuf*" [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp" && $load ne $iterm} {
            odb::dbInst_destroy [$load getInst]
            incr removed
          }
        }
      }
    }
    if {[reuse_for $inst]} {
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 967 "Removed $removed cells that drove nothing and reused [llength $reused] ([elapsed])."

# Keep every net within the fanout limit of 8, counted once the logic that
# drives nothing is gone: where the patch's new loads
# take a net of revision A over it, a buffer drives those loads
# Constant inputs are tied to tie cells with room further on, so their
# nets are left out here
set fanout_buffers 0
set constant_names [list [dict get $patch constants sg13g2_tiehi] [dict get $patch constants sg13g2_tielo]]
dict for {name iterms} $added_loads {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $constant_names} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks <= 8} {
    continue
  }
  # The buffer is a load itself, so it takes the new loads and, where
  # those are too few, the nearest loads of revision A as well
  set moved_loads {}
  foreach load $iterms {
    set inst [$block findInst [lindex $load 0]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [lindex $load 1]]
    if {[$iterm getNet] eq $net} {
      lappend moved_loads $iterm
    }
  }
  if {[llength $moved_loads] == 0} {
    continue
  }
  set needed [expr {$sinks - 8 + 1}]
  if {[llength $moved_loads] < $needed} {
    lassign [[[lindex $moved_loads 0] getInst] getLocation] lx ly
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $moved_loads $iterm] >= 0} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ox oy
      lappend others [list [expr {abs($ox - $lx) + abs($oy - $ly)}] $iterm]
    }
    foreach pair [lsort -integer -index 0 $others] {
      if {[llength $moved_loads] >= $needed} {
        break
      }
      lappend moved_loads [lindex $pair 1]
      dict set touched $name 1
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_fanout_$fanout_buffers"]
  set out [odb::dbNet_create $block "eco_fanout_net_$fanout_buffers"]
  connect_pin $buffer A $net
  connect_pin $buffer X $out
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $out
  }
  lappend added $buffer
  incr fanout_buffers
  utl::info FLW 954 "Net $name had $sinks loads: a buffer drives its [llength $moved_loads] new ones."
}
utl::info FLW 956 "Added $fanout_buffers buffers for the fanout limit."

# Place each new cell at the middle of the placed cells it connects to,
# first those next to revision A's cells, then those behind them
set placed $anchored
set waiting {}
foreach inst $added {
  if {![dict exists $anchored [$inst getName]]} {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SCD SCE}
          || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ([dict exists $before [$peer getName]] || [dict exists $placed [$peer getName]])} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} {
    utl::error FLW 968 "[llength $next] new cells connect to no placed cell."
  }
  set waiting $next
}

# The waves place each gate once, by the cells placed before it, so two new
# gates in a chain can stand far apart (run 24: eco_cell_55 212 um from the
# eco_cell_59 it alone drives, 40 fF on a sg13g2_a221oi_1, 0.77 ns). Move
# each new gate, a number of times in turn, to the mean of the centres of
# its nets, each net's centre taken over its other cells where they stand
# now. That is the least squared wire length of the new gates, with revision
# A's cells and the new registers on their clock leaves held where they are.
set refine_passes 40
set movable {}
foreach inst $added {
  if {![dict exists $anchored [$inst getName]]} {
    lappend movable $inst
  }
}
for {set pass 0} {$pass < $refine_passes} {incr pass} {
  set shift 0
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SCD SCE}
          || [llength [$net getITerms]] > 20} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set sum_x [expr {$sum_x + double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set sum_y [expr {$sum_y + double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      incr nets
    }
    if {$nets == 0} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {int($sum_x / $nets)}]
    set y [expr {int($sum_y / $nets)}]
    set shift [expr {$shift + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
  }
  if {$shift < [llength $movable] * [$block getDefUnits] / 10} {
    break
  }
}
utl::info FLW 936 "Refined the places of [llength $movable] new cells in [expr {$pass + 1}] passes."

# A new register sits on a clock leaf with room, which can lie far from
# the gate that drives its data (run 18: 760 um, 139 fF on a sg13g2_a22oi_1,
# setup -0.42 ns). Where the driver is over 150 um away, a strong buffer
# next to the driver takes the long wire.
set data_buffers 0
set reach [expr {150 * [$block getDefUnits]}]
foreach inst $added {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set d [$inst findITerm D]
  set net [$d getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$inst getLocation] fx fy
  if {abs($dx - $fx) + abs($dy - $fy) <= $reach} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "eco_data_buffer_$data_buffers"]
  set out [odb::dbNet_create $block "eco_data_net_$data_buffers"]
  connect_pin $buffer A $net
  connect_pin $inst D $out
  connect_pin $buffer X $out
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  incr data_buffers
  utl::info FLW 952 "[$inst getName] is [expr {(abs($dx - $fx) + abs($dy - $fy)) / [$block getDefUnits]}] um from [$driver getName]: a buffer drives its data."
}

# Tie each constant input of a new cell to the nearest tie cell of its
# polarity that has room under the fanout limit, not to one net across the
# block
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    lappend ties $inst
  }
}
set const_nets [list [$block findNet [dict get $patch constants sg13g2_tiehi]] [$block findNet [dict get $patch constants sg13g2_tielo]]]
foreach inst [concat $added $reused] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $const_nets $net] < 0} {
      continue
    }
    set master [expr {$net eq [lindex $const_nets 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pairs {}
    foreach tie $ties {
      if {[[$tie getMaster] getName] ne $master} {
        continue
      }
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          lappend pairs $tie [$tie_iterm getNet]
        }
      }
    }
    set best [list 0 [nearest_with_room $pairs [$inst getLocation] "$master for [$inst getName]"]]
    connect_pin $inst [[$iterm getMTerm] getName] [lindex $best 1]
  }
}

# A diode beside each SRAM input and each input that an SRAM drives that
# has none (flow/macro_diodes.tcl), legalized and routed with the new cells
source $flow_dir/macro_diodes.tcl
set added [concat $added [place_macro_diodes]]

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
macro_diode_report
utl::info FLW 969 "Placed [llength $added] new cells; $moved cells of revision A moved ([elapsed])."

# Report each new register's distance to the cell that drives its data
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 937 "No cell drives the data of [$inst getName]."
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 938 [format "%s (%s) is %.1f um from its data driver %s (%s)." [$inst getName] [dict get $register_names [$inst getName]] $distance [$driver getName] [[$driver getMaster] getName]]
}

# Stop here for a trial on an unrouted database
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  write_db $::env(ECO_OUT_DB)
  utl::info FLW 959 "Wrote the placed trial database ([elapsed])."
  exit 0
}

# Reroute the nets that changed
foreach inst [concat $added $reused] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
utl::info FLW 970 "Rerouting $rerouted nets."
global_route -end_incremental
if {[info exists ::env(ECO_ROUTE_TRIAL)]} {
  detailed_route -droute_end_iter 1 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
  write_db $::env(ECO_OUT_DB)
  exit 0
}
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
# Antenna repair and fill follow in a session of their own
# (eco/patch_antennas.tcl)
write_db $::env(ECO_OUT_DB)
utl::info FLW 940 "Wrote the rerouted database of revision B ([elapsed])."
