# Global route stage, after the stage's repairs: the timing repair at global
# route can put a buffer between an SRAM and a pin that had a diode beside
# it, so each pin that has lost its diode gets a new one, legalized and
# routed incrementally before detailed routing

source [file dirname [info script]]/macro_diodes.tcl

global_route -start_incremental
set diodes [place_macro_diodes]
if {[llength $diodes]} {
  global_connect
  detailed_placement
  check_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
macro_diode_report
