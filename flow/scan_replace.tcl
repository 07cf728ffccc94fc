# Scan flip-flops

# Swap every flip-flop for its mux-D scan twin here, ahead of the power grid,
# because scan_replace crashes on this kit once the grid exists. The chains
# are stitched after global placement.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
utl::info FLW 911 "Scan flip-flops after replacement: $scan_flops."
