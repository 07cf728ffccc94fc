# SRAM clock pins before the tree

# Take the SRAM clock pins off clk_dsp while the tree is built. The tree
# builder would otherwise balance them with the registers on a macro tree of
# their own, and the post-CTS hook hangs each one on the built tree about
# 0.5 ns ahead of the registers that capture its read data.
set ::sram_clock_roots [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 944 "[$inst getName]/A_CLK has no clock net."
  }
  dict set ::sram_clock_roots [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 945 "Took [dict size $::sram_clock_roots] SRAM clock pins off the clock net for the tree build."
