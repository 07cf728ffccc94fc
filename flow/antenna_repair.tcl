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
