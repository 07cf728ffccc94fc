# Antenna diodes at the SRAMs' edges
#
# OpenROAD's antenna check reads an SRAM pin's antenna values from the LEF,
# but not the metal and gates inside the macro. Measured on the GDS, where
# a driver or diode protects a layer only once a metal at or below that
# layer joins it to the gate, a route into an SRAM input can break the
# technology LEF's ratio of 200 while check_antennas passes; the SRAM's own
# wire already takes up to 41% of it. The same holds, the other way round,
# for a gate that an SRAM output drives: the SRAM's driver joins the route
# only through the macro's metal.
#
# place_macro_diodes gives every input pin of each block (SRAM), and every
# input that a block's output drives, an sg13g2_antennanp of its own beside
# it, named after the pin, and returns the new diodes. It leaves them placed
# but not legal: the caller legalizes them with detailed_placement and
# connects their supplies with global_connect. It can run again after any
# netlist change: a pin whose own diode is still on its net gets no second
# one, wherever the placer put it, and a pin whose diode a new buffer left
# on the other net gets a new one.
#
# macro_diode_report logs how far the pins' own diodes lie once they are
# legal, and how many lie beyond the given distance, warns of each pin
# without a diode of its own, and returns their number.

# Distance beyond which macro_diode_report counts a pin's own diode as far, um
set ::macro_diode_reach 20.0

proc macro_diode_is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

# The pins that need a diode beside them: each block's inputs and the inputs
# that each block output drives
proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[macro_diode_is_input $iterm]} {
        lappend pins $iterm
      } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {$load ne $iterm && [macro_diode_is_input $load] && ![$master isBlock]
              && [$master getName] ne "sg13g2_antennanp"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc macro_diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The stem of the names of a pin's own diodes
proc macro_diode_stem {iterm} {
  regsub -all {[^A-Za-z0-9_.]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ stem
  return $stem
}

# Distance in um from a pin to the nearest of its own diodes on its net, or -1
proc macro_diode_nearest {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stem [macro_diode_stem $iterm]
  lassign [macro_diode_pin_xy $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"
        || ![regexp {^(.*)_diode(_[0-9]+)?$} [$inst getName] -> owner] || $owner ne $stem} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# A free name from the pin's own
proc macro_diode_name {iterm} {
  set block [ord::get_db_block]
  set stem [macro_diode_stem $iterm]
  set name "${stem}_diode"
  set count 1
  while {[$block findInst $name] ne "NULL"} {
    incr count
    set name "${stem}_diode_$count"
  }
  return $name
}

# Where a new diode starts before legalizing: outside the block's edge
# nearest the pin, or on the cell that owns the pin
proc macro_diode_start {iterm master} {
  lassign [macro_diode_pin_xy $iterm] x y
  set inst [$iterm getInst]
  set width [$master getWidth]
  set height [$master getHeight]
  if {![[$inst getMaster] isBlock]} {
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
  }
  set box [$inst getBBox]
  set gaps [list \
    [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top] \
    [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right]]
  switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
    bottom {return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]]}
    top {return [list [expr {$x - $width / 2}] [$box yMax]]}
    left {return [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]]}
    right {return [list [$box xMax] [expr {$y - $height / 2}]]}
  }
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 910 "No sg13g2_antennanp master."
  }
  set pins [macro_diode_pins]
  set added {}
  foreach iterm $pins {
    if {[macro_diode_nearest $iterm] >= 0} {
      continue
    }
    set diode [odb::dbInst_create $block $master [macro_diode_name $iterm]]
    lassign [macro_diode_start $iterm $master] x y
    $diode setOrient R0
    $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $diode
  }
  utl::info FLW 907 "Added [llength $added] antenna diodes for [llength $pins] SRAM input and SRAM-driven pins."
  return $added
}

proc macro_diode_report {} {
  set pins [macro_diode_pins]
  set distances {}
  set far 0
  set missing 0
  foreach iterm $pins {
    set nearest [macro_diode_nearest $iterm]
    if {$nearest < 0} {
      incr missing
      utl::warn FLW 909 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no antenna diode of its own."
      continue
    }
    lappend distances $nearest
    if {$nearest > $::macro_diode_reach} {
      incr far
    }
  }
  set sorted [lsort -real $distances]
  set count [llength $sorted]
  set median [expr {$count ? [lindex $sorted [expr {$count / 2}]] : 0}]
  set largest [expr {$count ? [lindex $sorted end] : 0}]
  utl::info FLW 908 [format "Antenna diodes of their own for %d of %d SRAM input and SRAM-driven pins, %d of them over %.0f um away (median %.1f um, largest %.1f um)." \
    $count [llength $pins] $far $::macro_diode_reach $median $largest]
  return $missing
}
