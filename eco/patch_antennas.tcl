# Antenna repair and fill of revision B's rerouted database

# Runs in a session of its own after eco/apply_patch.tcl, which writes the
# rerouted database. Layer jumpers (repair_antennas -jumper_only) inserted
# none on the routed database in runs 15 and 18 and cost a routing pass, so
# they are not tried.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/antenna_repair.tcl

read_db $::env(ECO_OUT_DB)
source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl

if {[repair_antennas_routed $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  utl::warn FLW 941 "Antenna violations remain on revision B's database."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
utl::info FLW 973 "Wrote the database of revision B."
