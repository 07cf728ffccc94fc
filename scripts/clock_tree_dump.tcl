# Clock tree and load dump for the power table

fconfigure stdout -buffering line
foreach name {DUMP_DB DUMP_CLOCKS DUMP_LOADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree_dump: FAIL ($name is not set)"
    exit 1
  }
}
if {![file exists $::env(DUMP_DB)]} {
  puts "clock_tree_dump: FAIL (no database at $::env(DUMP_DB))"
  exit 1
}
read_db $::env(DUMP_DB)
set block [ord::get_db_block]

# Names as the power table writes them, without the escapes of the database
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# Sort the masters: clock gates, SRAMs, and cells with a clock pin (registers)
set gate_masters {}
set clocked_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^sg13g2_(s?lgcp)} $name]} {
      dict set gate_masters $name 1
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        dict set clocked_masters $name [expr {[$master isBlock] ? "sram" : "flop"}]
        break
      }
    }
  }
}

# Walk each clock from its port through buffers and gates to the clock pins
# A cell reached on a pin other than a clock pin is followed only when it has
# no clock pin itself, so that a clock used as data does not run on through a
# register. Each row names the tree cell or port that drives it.
set out [open $::env(DUMP_CLOCKS) w]
puts $out "instance\tcell\tclock\tkind\tlevel\tsinks\tdriver"
set reached [dict create]
set driven [dict create]
set pending {}
set rows 0
foreach clock {clk_dsp hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock_tree_dump: FAIL (port $clock drives no net)"
    exit 1
  }
  set queue [list [list [$bterm getNet] 0 ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level driver
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain $inst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $cell]} {
        continue
      }
      set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {[dict exists $gate_masters $cell]} {
        if {!$clock_pin} {
          continue
        }
        set kind gate
      } elseif {[dict exists $clocked_masters $cell]} {
        if {!$clock_pin} {
          continue
        }
        set kind [dict get $clocked_masters $cell]
        incr sinks
      } elseif {[string match clkload* $name]} {
        set kind load
      } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        set kind buffer
      } else {
        set kind other
      }
      if {[dict exists $reached $name]} {
        continue
      }
      dict set reached $name 1
      set source [expr {$driver eq "" ? "port:$clock" : $driver}]
      if {$kind in {flop sram}} {
        puts $out "$name\t$cell\t$clock\t$kind\t$level\t0\t$source"
        incr rows
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      lappend pending [list $name $cell $clock $kind $level $source]
      foreach output $outputs {
        lappend queue [list $output [expr {$level + 1}] $name]
      }
    }
    if {$driver ne ""} {
      dict incr driven $driver $sinks
    }
  }
}
foreach row $pending {
  lassign $row name cell clock kind level source
  set sinks [expr {[dict exists $driven $name] ? [dict get $driven $name] : 0}]
  puts $out "$name\t$cell\t$clock\t$kind\t$level\t$sinks\t$source"
  incr rows
}
close $out
puts "clock_tree_dump: wrote $rows clock tree cells to $::env(DUMP_CLOCKS)"

# Write every cell with the cells and ports that its outputs drive
set out [open $::env(DUMP_LOADS) w]
puts $out "instance\tcell\tloads"
set count 0
foreach inst [$block getInsts] {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend loads [plain [$sink getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts $out "[plain $inst]\t[[$inst getMaster] getName]\t[join [lsort -unique $loads] { }]"
  incr count
}
close $out
puts "clock_tree_dump: wrote $count cells to $::env(DUMP_LOADS)"
