# Antenna repair and fill of revision B's rerouted database

# Runs in a session of its own after eco/apply_patch.tcl. In the session
# that applies the patch, the global router's incremental state has seen
# cells removed and pins rewired, and repair_antennas crashed there (signal
# 11 in RepairAntennas::setDiodeLoc, from dbInst::getBBox) on the run 29
# trial, when a rerouted net with a new register's reset pin broke an
# antenna rule. Layer jumpers (repair_antennas -jumper_only) inserted none
# on the routed database in runs 15 and 18 and cost a routing pass, so they
# are not tried.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

read_db $::env(ECO_OUT_DB)
source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl

if {[check_antennas -verbose]} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
}
if {[check_antennas]} {
  utl::warn FLW 941 "Antenna violations remain on revision B's database."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
utl::info FLW 973 "Wrote the database of revision B."
