# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [[$block getCoreArea] yMin]
set band_height [expr {round(20.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Chains 0 to 6 take the clk_dsp registers and chain 7 the hclk registers,
# as the scan port constraints assume.
set chains_of_clock {clk_dsp {0 1 2 3 4 5 6} hclk {7}}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "*inv*" $master_name]} {
      incr inversions
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" 0]
}

proc add_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flip-flops by clock
set flops_of_clock [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_port_of [[$inst findITerm CLK] getNet]] clock inversions
  if {![dict exists $chains_of_clock $clock]} {
    utl::error FLW 931 "Scan flip-flop [$inst getName] has no clock from a known port."
  }
  if {$inversions % 2} {
    utl::error FLW 932 "Scan flip-flop [$inst getName] is clocked on the falling edge of $clock."
  }
  dict lappend flops_of_clock $clock $inst
  dict set clock_of $inst $clock
}

# Keep register pairs together
# A flip-flop whose output feeds nothing but the D pin of one flip-flop of its
# own clock (a synchronizer's first stage, for one) is stitched directly
# ahead of that flip-flop, so no chain ends on it or adds a load to it.
set next_of [dict create]
set has_previous [dict create]
foreach inst [dict keys $clock_of] {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $clock_of $target] || $target eq $inst} {
    continue
  }
  if {[dict get $clock_of $target] ne [dict get $clock_of $inst]} {
    continue
  }
  dict set next_of $inst $target
  dict set has_previous $target 1
}

proc snake_key {inst core_ly band_height} {
  lassign [$inst getLocation] x y
  set band [expr {($y - $core_ly) / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

# Order the runs along a snake and cut them into the clock's chains
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [odb::dbNet_create $block scan_enable]
set buffer [add_buffer $block $buffer_master scan_enable_buffer [port_location $scan_enable_port]]
[$buffer findITerm A] connect [$scan_enable_port getNet]
[$buffer findITerm X] connect $scan_enable_net

dict for {clock flops} $flops_of_clock {
  set runs {}
  set visited [dict create]
  # Start runs at flip-flops that nothing leads into, then pick up any loops
  set starts {}
  foreach inst $flops {
    if {![dict exists $has_previous $inst]} {
      lappend starts $inst
    }
  }
  foreach start [concat $starts $flops] {
    if {[dict exists $visited $start]} {
      continue
    }
    set run {}
    set inst $start
    while {![dict exists $visited $inst]} {
      dict set visited $inst 1
      lappend run $inst
      if {![dict exists $next_of $inst]} {
        break
      }
      set inst [dict get $next_of $inst]
    }
    lappend runs [list {*}[snake_key [lindex $run 0] $core_ly $band_height] $run]
  }
  set runs [lsort -integer -index 0 [lsort -integer -index 1 $runs]]

  set chain_ids [dict get $chains_of_clock $clock]
  set total [llength $flops]
  set chain_index 0
  set chains [dict create]
  set count 0
  foreach entry $runs {
    set run [lindex $entry 2]
    set chain [lindex $chain_ids $chain_index]
    dict lappend chains $chain {*}$run
    incr count [llength $run]
    if {$count >= $total * ($chain_index + 1) / [llength $chain_ids] && $chain_index < [llength $chain_ids] - 1} {
      incr chain_index
    }
  }

  dict for {chain members} $chains {
    # Feed the chain from its scan input through a port buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [add_buffer $block $buffer_master "scan_in_buffer_$chain" [port_location $in_port]]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $in_net

    # Link each flip-flop to the one before it
    set previous_net $in_net
    foreach inst $members {
      foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
          [$inst findITerm $pin] disconnect
        }
      }
      [$inst findITerm SCD] connect $previous_net
      [$inst findITerm SCE] connect $scan_enable_net
      set previous_net [[$inst findITerm Q] getNet]
    }

    # Drive the scan output from the last flip-flop through a port buffer,
    # in place of the tie that held it low
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set old_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
    } else {
      if {$driver ne "NULL"} {
        set old_inst [$driver getInst]
        $driver disconnect
        if {[string match "*tie*" [[$old_inst getMaster] getName]]} {
          odb::dbInst_destroy $old_inst
        }
      }
      set old_net NULL
      set buffer [add_buffer $block $buffer_master "scan_out_buffer_$chain" [port_location $out_port]]
      [$buffer findITerm X] connect $out_net
    }
    [$buffer findITerm A] connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match "*tie*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    utl::info FLW 933 "Scan chain $chain on $clock: [llength $members] flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
  }
}
