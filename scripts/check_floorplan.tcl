# Floorplan and scan check

# Usage: CHECK_DB=placed.odb CHECK_CONFIG=flow/config.mk openroad -exit check_floorplan.tcl
# Reads the placed database after scan stitching (3_3_place_gp.odb or later)
# and the ORFS settings, prints one line per check and ends with PASS or FAIL.

set failures 0
set passes 0

proc pass {message} {
  incr ::passes
  puts "  ok    $message"
}

proc fail {message} {
  incr ::failures
  puts "  FAIL  $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc finish {} {
  puts ""
  if {$::failures} {
    puts "check_floorplan: FAIL ($::failures failed, $::passes passed)"
    exit 1
  }
  puts "check_floorplan: PASS ($::passes passed)"
  exit 0
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

foreach name {CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: $name must name an existing file"
    incr failures
    finish
  }
}

# Read the settings
puts "Settings: $::env(CHECK_CONFIG)"
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail "$key is set"
    return ""
  }
  return [dict get $::settings $key]
}

expect {[setting MIN_ROUTING_LAYER] eq "Metal2"} "signals route from Metal2 (MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER])"
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals route up to Metal5 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
set cluster [setting CTS_CLUSTER_SIZE]
expect {[string is integer -strict $cluster] && $cluster <= 8} "clock leaves hold at most 8 sinks (CTS_CLUSTER_SIZE $cluster)"
set corners [setting CORNERS]
expect {"slow" in $corners && "fast" in $corners} "the flow repairs at the slow and fast corners (CORNERS $corners)"
set die_setting [setting DIE_AREA]
expect {[llength $die_setting] == 4 && [near [expr {[lindex $die_setting 2] - [lindex $die_setting 0]}] [expr {2.0 * ([lindex $die_setting 3] - [lindex $die_setting 1])}] 0.01]} "DIE_AREA is twice as wide as tall"

# Read the database
puts "Database: $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_mid_y [expr {($core_ly + $core_uy) / 2.0}]

puts "Outline"
expect {[near $die_width [expr {2.0 * $die_height}] 0.01]} [format "die %.2f x %.2f um is twice as wide as tall" $die_width $die_height]

# Utilization is held at the floorplan, before placement adds repair buffers
proc placed_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  return [list $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_path $::env(CHECK_FLOORPLAN_DB)
} else {
  set floorplan_path [file join [file dirname $::env(CHECK_DB)] 2_floorplan.odb]
}
if {[file exists $floorplan_path]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  lassign [placed_area [[$floorplan_db getChip] getBlock]] cell_area macro_area utilization
  # The frozen outline was sized for 52.0% from the RTL at freeze, and the
  # clock-gated RTL fills it to 50.8%.
  expect {$utilization >= 50.0 && $utilization <= 54.0} [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2) is within 52 +/- 2%%" $utilization $cell_area $macro_area]
} else {
  fail "floorplan database $floorplan_path exists"
}
lassign [placed_area $block] cell_area macro_area utilization
puts [format "        utilization after placement %.1f%% (cells %.0f um2)" $utilization $cell_area]

puts "Macros"
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
expect {[llength $srams] == 10} "ten $sram_master instances ([llength $srams] found)"

proc find_sram {pattern} {
  set found {}
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "exactly one SRAM matches $pattern ([llength $found] found)"
    finish
  }
  return [lindex $found 0]
}

# The signal pins of an unrotated SRAM lie on its lower edge, so their
# placed position shows which way the pins face.
proc pin_side {inst} {
  set box [$inst getBBox]
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$high - [$box yMin] < $::dbu} {
    return south
  }
  if {[$box yMax] - $low < $::dbu} {
    return north
  }
  return mixed
}

foreach inst $srams {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  expect {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed inside the core"
}
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set a [[lindex $srams $i] getBBox]
    set b [[lindex $srams $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $srams $i] getName] overlaps [[lindex $srams $j] getName]"
    }
  }
}

set rows [dict create]
foreach {lane orientation side edge} {0 R0 south north 1 MX north south} {
  set row {}
  foreach bank {cur_bank0 cur_bank1 ref_bank0 ref_bank1} {
    set inst [find_sram "*buffer_ctrl${lane}*${bank}*"]
    lappend row $inst
    expect {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side} "lane $lane $bank is $orientation with pins facing $side"
    set box [$inst getBBox]
    if {$edge eq "north"} {
      expect {[near [microns [$box yMax]] $core_uy 0.01]} "lane $lane $bank sits on the north core edge"
    } else {
      expect {[near [microns [$box yMin]] $core_ly 0.01]} "lane $lane $bank sits on the south core edge"
    }
  }
  lassign [lmap inst $row {$inst getBBox}] cur0 cur1 ref0 ref1
  set cur_gap [microns [expr {[$cur1 xMin] - [$cur0 xMax]}]]
  set ref_gap [microns [expr {[$ref1 xMin] - [$ref0 xMax]}]]
  set middle_gap [microns [expr {[$ref0 xMin] - [$cur1 xMax]}]]
  expect {[near $cur_gap 20.0 0.01] && [near $ref_gap 20.0 0.01]} [format "lane %d bank pairs are 20 um apart (%.2f, %.2f)" $lane $cur_gap $ref_gap]
  expect {$middle_gap >= 200.0} [format "lane %d middle gap %.2f um is at least 200 um" $lane $middle_gap]
  dict set rows $lane $row
}

set seed0 [find_sram "*seed_store0*"]
set seed1 [find_sram "*seed_store1*"]
expect {[$seed0 getOrient] eq "MX" && [pin_side $seed0] eq "north"} "lane 0 seed is MX with pins facing north"
expect {[$seed1 getOrient] eq "R0" && [pin_side $seed1] eq "south"} "lane 1 seed is R0 with pins facing south"
set seed0_box [$seed0 getBBox]
set seed1_box [$seed1 getBBox]
set east_end [[lindex [dict get $rows 0] 3] getBBox]
set seed_gap [expr {[microns [$seed0_box yMin]] - [microns [$seed1_box yMax]]}]
set seed_centre [expr {([microns [$seed0_box yMin]] + [microns [$seed1_box yMax]]) / 2.0}]
expect {[near $seed_gap 7.56 0.01] && [near $seed_centre $core_mid_y 0.01]} [format "seeds sit 7.56 um apart about the core's centre line (%.2f um)" $seed_gap]
expect {[$seed0_box xMax] == [$east_end xMax] && [$seed1_box xMax] == [$east_end xMax]} "seeds sit at the east end, in line with the reference banks"

# Every SRAM supply pin must meet Metal5 straps through Via4 cuts
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias 0
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          set pin_lx [expr {[$box xMin] + [$pin_box xMin]}]
          set pin_ux [expr {[$box xMin] + [$pin_box xMax]}]
          if {[$inst getOrient] eq "MX"} {
            set pin_ly [expr {[$box yMax] - [$pin_box yMax]}]
            set pin_uy [expr {[$box yMax] - [$pin_box yMin]}]
          } else {
            set pin_ly [expr {[$box yMin] + [$pin_box yMin]}]
            set pin_uy [expr {[$box yMin] + [$pin_box yMax]}]
          }
          foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
              if {![$wire isVia] || [$wire xMin] < $pin_lx || [$wire xMax] > $pin_ux || [$wire yMin] < $pin_ly || [$wire yMax] > $pin_uy} {
                continue
              }
              if {[string match "via4*" [[expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}] getName]]} {
                incr vias
              }
            }
          }
        }
      }
    }
    if {!$vias} {
      fail "[$inst getName]/[$mterm getName] has no via from the Metal5 straps"
    }
  }
}
pass "supply pins of the SRAMs checked against the Metal5 straps"

puts "Keep-outs"
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend soft $entry
  } else {
    lappend hard $entry
  }
}

proc has_box {boxes wanted} {
  foreach box $boxes {
    set same 1
    foreach a $box b $wanted {
      if {![near $a $b 0.01]} {
        set same 0
      }
    }
    if {$same} {
      return 1
    }
  }
  return 0
}

set channels {}
foreach lane {0 1} {
  lassign [dict get $rows $lane] cur0 cur1 ref0 ref1
  foreach {west east} [list $cur0 $cur1 $ref0 $ref1] {
    set w [$west getBBox]
    set e [$east getBBox]
    set gap [list [microns [$w xMax]] [microns [$w yMin]] [microns [$e xMin]] [microns [$w yMax]]]
    expect {[has_box $hard $gap]} "hard blockage fills the gap between [$west getName] and [$east getName]"
    if {$lane == 0} {
      set channel [list [microns [$w xMin]] [expr {[microns [$w yMin]] - 40.0}] [microns [$e xMax]] [microns [$w yMin]]]
    } else {
      set channel [list [microns [$w xMin]] [microns [$w yMax]] [microns [$e xMax]] [expr {[microns [$w yMax]] + 40.0}]]
    }
    expect {[has_box $soft $channel]} "40 um soft keep-out lies along the pin edge of [$west getName] and [$east getName]"
    lappend channels [list $channel [list $west $east]]
  }
}
set seed0_channel [list [microns [$seed0_box xMin]] [microns [$seed0_box yMax]] [microns [$seed0_box xMax]] [expr {[microns [$seed0_box yMax]] + 40.0}]]
set seed1_channel [list [microns [$seed1_box xMin]] [expr {[microns [$seed1_box yMin]] - 40.0}] [microns [$seed1_box xMax]] [microns [$seed1_box yMin]]]
expect {[has_box $soft $seed0_channel]} "40 um soft keep-out lies along the pin edge of [$seed0 getName]"
expect {[has_box $soft $seed1_channel]} "40 um soft keep-out lies along the pin edge of [$seed1 getName]"
lappend channels [list $seed0_channel [list $seed0]] [list $seed1_channel [list $seed1]]

# Only the SRAMs' own interface cells (registers and ties on their signal
# nets) and repair buffers may sit in a channel.
set intruders 0
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach entry $channels {
    lassign [lindex $entry 0] lx ly ux uy
    if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} {
      continue
    }
    set serves 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] in [lindex $entry 1]} {
          set serves 1
        }
      }
    }
    if {$serves || [string match "*buf*" [$master getName]] || [string match "*dly*" [$master getName]]} {
      incr members
    } else {
      incr intruders
      if {$intruders <= 5} {
        puts "        [$inst getName] ([$master getName]) sits in the channel of [[lindex [lindex $entry 1] 0] getName]"
      }
    }
  }
}
expect {$intruders == 0} "channels hold $members interface cells and $intruders others"

puts "Pins"
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set die_mid_x [expr {($die_lx + $die_ux) / 2.0}]
set die_mid_y [expr {($die_ly + $die_uy) / 2.0}]

proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name exists"
    return {}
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
  set side none
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    if {[near $x $::die_lx 1.0]} {
      set side west
    } elseif {[near $x $::die_ux 1.0]} {
      set side east
    } elseif {[near $y $::die_ly 1.0]} {
      set side south
    } elseif {[near $y $::die_uy 1.0]} {
      set side north
    }
  }
  return [list $side $x $y $layer]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Check that a group lies on one side, within a span along it
proc expect_group {label names side low high} {
  set bad {}
  foreach name $names {
    lassign [pin_of $name] pin_side x y layer
    set along [expr {$side in {west east} ? $y : $x}]
    if {$pin_side ne $side || $along < $low || $along > $high || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend bad $name
    }
  }
  expect {![llength $bad]} [format "%s (%d pins) on the %s edge between %.1f and %.1f um%s" $label [llength $names] $side $low $high [expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]]
}

proc coordinates {names axis} {
  return [lmap name $names {lindex [pin_of $name] [expr {$axis eq "x" ? 1 : 2}]}]
}

expect_group "lane 0 RF" [ports {rf0_*}] west $die_mid_y $die_uy
expect_group "lane 1 RF" [ports {rf1_*}] west $die_ly $die_mid_y

foreach {lane low high} [list 0 $die_mid_y $die_uy 1 $die_ly $die_mid_y] {
  set reference [ports [list "ref${lane}_*"]]
  set write_back [ports [list "wb${lane}_*"]]
  set results [ports [list "res${lane}_*"]]
  expect_group "lane $lane east" [concat $reference $write_back $results] east $low $high
  set ref_y [coordinates $reference y]
  set wb_y [coordinates $write_back y]
  set res_y [coordinates $results y]
  if {$lane == 0} {
    set ordered [expr {[tcl::mathfunc::min {*}$ref_y] > [tcl::mathfunc::max {*}$wb_y] && [tcl::mathfunc::min {*}$wb_y] > [tcl::mathfunc::max {*}$res_y]}]
  } else {
    set ordered [expr {[tcl::mathfunc::max {*}$ref_y] < [tcl::mathfunc::min {*}$wb_y] && [tcl::mathfunc::max {*}$wb_y] < [tcl::mathfunc::min {*}$res_y]}]
  }
  expect {$ordered} "lane $lane east pins run reference, write-back, results from the SRAM row toward the middle"
}

lassign [dict get $rows 1] cur0 cur1 ref0 ref1
set gap_lx [microns [[$cur1 getBBox] xMax]]
set gap_ux [microns [[$ref0 getBBox] xMin]]
set south [ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp clk_dsp hclk rst_dsp_n hresetn scan_en test_mode scan_in* scan_out*}]
expect {[llength $south] == 108} "108 south-edge ports ([llength $south] found)"
expect_group "AHB-Lite, clocks, resets and scan" $south south $gap_lx $gap_ux
foreach clock {clk_dsp hclk} {
  set x [lindex [pin_of $clock] 1]
  expect {abs($x - $die_mid_x) <= 10.0} [format "%s enters %.1f um from the middle of the south edge" $clock [expr {$x - $die_mid_x}]]
}
set all_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_ports
  }
}
set listed [llength [concat [ports {rf*}] [ports {ref* wb* res*}] $south]]
expect {$listed == $all_ports} "every port has an edge ($listed of $all_ports)"

puts "Scan"
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_of $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a clock pin back to its port through buffers, inverters and gates
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set scan_flops $inst 0
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    incr plain_flops
  }
}
expect {$plain_flops == 0} "every flip-flop is a scan flip-flop ([dict size $scan_flops] scan, $plain_flops plain)"

set enable_loads 0
foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
  if {[[$load getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$load getInst]]} {
    incr enable_loads
  }
}
expect {$enable_loads == [dict size $scan_flops]} "scan_en reaches every scan enable ($enable_loads of [dict size $scan_flops])"

# Tell a buffer that only carries the scan path (to a scan output port or
# to scan data inputs) from one that carries functional loads
proc scan_path_buffer {inst} {
  if {![is_buffer $inst]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![scan_path_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# The register of the same clock that a flip-flop alone feeds (a
# synchronizer's first stage feeding its second) must follow it directly.
# A placement buffer on the output carries functional loads, so the
# flip-flop then feeds more than one register and forms no pair.
proc sole_successor {inst} {
  set functional {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![scan_path_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend functional $iterm
    }
  }
  if {[llength $functional] != 1 || [[[lindex $functional 0] getMTerm] getName] ne "D"} {
    return NULL
  }
  set target [[lindex $functional 0] getInst]
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $::scan_flops $target] || [clock_port_of [[$target findITerm CLK] getNet]] ne $clock} {
    return NULL
  }
  return $target
}

set chained 0
set chain_count 0
set split_pairs 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ok 1
  set last NULL
  while {1} {
    set next NULL
    foreach load [loads_of $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {![dict exists $scan_flops $next] || [dict get $scan_flops $next]} {
      set ok 0
      break
    }
    if {$last ne "NULL" && [sole_successor $last] ne "NULL" && [sole_successor $last] ne $next} {
      incr split_pairs
    }
    dict set scan_flops $next 1
    incr length
    lappend clocks [clock_port_of [[$next findITerm CLK] getNet]]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set reaches_out 0
  if {$last ne "NULL"} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set in_net [[[$driver getInst] findITerm A] getNet]
      if {$in_net eq [[$last findITerm Q] getNet]} {
        set reaches_out 1
        break
      }
      set driver [driver_of $in_net]
    }
    if {$driver ne "NULL" && [$driver getInst] eq $last} {
      set reaches_out 1
    }
  }
  set clocks [lsort -unique $clocks]
  expect {$ok && $length > 0 && $reaches_out && [llength $clocks] == 1} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flip-flops on [join $clocks {, }]"
  incr chained $length
  if {$length > 0} {
    incr chain_count
  }

  # A chain must not end on a register whose output feeds only one other
  # register's data pin, such as a synchronizer's first stage.
  if {$last ne "NULL"} {
    expect {[sole_successor $last] eq "NULL"} "chain $chain does not end on a first-stage register ([$last getName])"
  }
}
expect {$chain_count == 8} "eight chains are stitched ($chain_count)"
expect {$split_pairs == 0} "every first-stage register is followed by the register it feeds ($split_pairs split)"
expect {$chained == [dict size $scan_flops]} "the chains hold every scan flip-flop once ($chained of [dict size $scan_flops])"

finish
