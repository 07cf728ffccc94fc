# Lift clock gates one level up the routed clock tree

# Each gate that CLOCK_LIFT_GATES names takes its clock from the input net
# of the buffer that drives it, one tree level earlier, so that its
# registers clock earlier. Only the two clock nets change; they are
# rerouted with the router in incremental mode. A gate that is missing, or
# whose driver is not a buffer, stops the stage.
#
# On the tree built at commit 9a0b948 (revision A), the scan chain's first
# and last registers, u_cf_estimator1.block_energy[22] (scan_in[1]) and [21]
# (scan_out[0]), clocked 0.52 ns after the mean of the clk_dsp port registers
# at the slow corner (sign-off limit 0.5 ns). They hang below the block
# energy gate, whose leaf buffer adds about 0.2 ns after the delay chain
# above it.
set ::start [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/antenna_repair.tcl
set results $::env(RESULTS_DIR)
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $results/6_final.odb
set block [ord::get_db_block]

source $flow_dir/fastroute.tcl
source $flow_dir/pre_global_route.tcl
global_route -start_incremental

set touched {}
foreach name $::env(CLOCK_LIFT_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 992 "No clock gate $name."
  }
  set clock_pin [$gate findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 993 "Clock gate $name has no connected CLK pin."
  }
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    utl::error FLW 994 "The clock of $name is not driven by a buffer."
  }
  set upper [[$driver findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
    utl::error FLW 995 "The buffer [$driver getName] above $name has no clock input net."
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  lappend touched $net $upper
  utl::info FLW 996 "$name takes its clock from [$upper getName] instead of [$net getName] ([$driver getName])."
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_clock_lift_drc.rpt
repair_antennas_routed $::env(REPORTS_DIR)/5_4_clock_lift_drc.rpt
check_placement
write_db $results/5_route.odb
utl::info FLW 997 "Wrote the database with [llength $::env(CLOCK_LIFT_GATES)] lifted clock gates ([elapsed])."
