# Wire parasitics of each timing corner

# Sign-off extracts the slow corner at max RC and the fast one at min RC, as
# the nominal capacitance times 1.12 and 0.88 with nominal resistance. The
# flow's estimates take the kit's nominal layer values and scale them the
# same way for each corner, so that placement, clock-tree and global-route
# repair see the loads that sign-off will read.
set nominal_file $::env(PLATFORM_DIR)/setRC.tcl
source $nominal_file

# Read the nominal values back from the platform's file
set fh [open $nominal_file]
set nominal_text [read $fh]
close $fh
set layer_values [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $nominal_text]
set wire_values [regexp -all -inline -line {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $nominal_text]
if {[llength $layer_values] != 20 || [llength $wire_values] != 8} {
  utl::error FLW 990 "Expected 5 layer and 2 wire entries in $nominal_file."
}

# Scale the capacitance of each corner
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach {-> layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  foreach {-> kind resistance capacitance} $wire_values {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}
utl::info FLW 991 "Layer capacitance scaled by 1.12 (slow) and 0.88 (fast)."
