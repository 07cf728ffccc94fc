# Reroute the nets under the markers of a sign-off DRC run

# The router can leave a jog of a few nanometres where an off-track pin
# access point meets a via on the track, and the kit's deck then reads a
# Metal2 notch. Rerouting the nets at the marker from their guides puts the
# via back on the pin's line.
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]
set fh [open $::env(DRC_FIX_NETS)]
set names [split [string trim [read $fh]] "\n"]
close $fh
if {[llength $names] == 0} {
  utl::error FLW 985 "No nets to reroute in $::env(DRC_FIX_NETS)."
}

source [file dirname [info script]]/antenna_repair.tcl
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/pre_global_route.tcl
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 986 "No net $name in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 987 "Rerouting [llength $names] nets under DRC markers."
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_6_drc_fix.rpt
repair_antennas_routed $::env(REPORTS_DIR)/5_6_drc_fix.rpt
write_db $results/5_route.odb
utl::info FLW 988 "Wrote the rerouted database."
