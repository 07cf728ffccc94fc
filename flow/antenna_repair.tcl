# Antenna repair on a database whose diode names have gaps

# repair_antennas names each new diode ANTENNA_<n>. It counts n up from 1
# to the first name that the database lacks, and on from there without
# looking again. Where cells were removed, as revision B's ECO removes the
# diodes of the logic it frees, the next name can still be in use: the
# diode is then not created, and the repair crashed (signal 11 in
# RepairAntennas::setDiodeLoc from dbInst::getBBox, run 29's revision B
# trial, ANTENNA_1 to ANTENNA_122 with 12 gaps). Unplaced placeholders take
# the free names during the repair and are removed after it.
proc repair_antennas_filling_names {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 998 "No sg13g2_antennanp master."
  }
  set highest 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $highest} {
      set highest $number
    }
  }
  set placeholders {}
  for {set number 1} {$number < $highest} {incr number} {
    if {[$block findInst ANTENNA_$number] eq "NULL"} {
      lappend placeholders [odb::dbInst_create $block $master ANTENNA_$number]
    }
  }
  utl::info FLW 999 "Held [llength $placeholders] free diode names below ANTENNA_$highest during the repair."
  repair_antennas
  foreach inst $placeholders {
    odb::dbInst_destroy $inst
  }
}

# Repair the antennas of a routed database and route the repair, round
# after round, until check_antennas finds no net or the rounds run out.
# A round's detailed route can join a new diode to its net only through a
# higher metal, which leaves the lower metal's ratio as it was; the next
# round reads the wires as routed and adds diodes again. Returns the number
# of nets that still break the rule, after a warning naming them.
proc repair_antennas_routed {drc_report {rounds 5}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [check_antennas]
    if {$nets == 0} {
      utl::info FLW 930 "No antenna violations after [expr {$round - 1}] repair rounds."
      return 0
    }
    utl::info FLW 934 "Antenna repair round $round of $rounds: $nets nets."
    repair_antennas_filling_names
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
  }
  set nets [check_antennas -verbose]
  if {$nets > 0} {
    utl::warn FLW 942 "$nets nets still break the antenna rule after $rounds repair rounds."
  } else {
    utl::info FLW 930 "No antenna violations after $rounds repair rounds."
  }
  return $nets
}
