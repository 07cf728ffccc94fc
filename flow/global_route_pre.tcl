# Global route stage, before routing: routing resources, then an antenna
# diode beside each SRAM input and each input that an SRAM drives
# (flow/macro_diodes.tcl gives the reason), legalized with their neighbours

set flow_dir [file dirname [info script]]
source $flow_dir/pre_global_route.tcl
source $flow_dir/macro_diodes.tcl

place_macro_diodes
global_connect
detailed_placement
check_placement
macro_diode_report
