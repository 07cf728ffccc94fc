# Scan chain faults

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Look up the flip-flops by chain and position
set targets {2 700 5 900}
set found [dict create]
set order [open $::env(SCAN_ORDER)]
while {[gets $order line] >= 0} {
  if {![regexp {^(\d+) (\d+) \d+ (.+)$} $line -> chain position name]} {
    continue
  }
  if {[dict exists $targets $chain] && [dict get $targets $chain] == $position} {
    dict set found $chain [$block findInst $name]
  }
}
close $order
foreach chain {2 5} {
  if {![dict exists $found $chain] || [dict get $found $chain] eq "NULL"} {
    puts "scan fault: chain $chain has no flip-flop at position [dict get $targets $chain]"
    exit 1
  }
}

# Feed the chain 2 flip-flop's scan input from a tie cell of its own
# This cuts the scan path, which the chain tracing must report. (Its own D
# net, which run 29's fault took, can be another chain's scan link: there
# the D net of u_config_sync.shadow[192] was u_ahb_regs.reg_coef[197]'s
# output, and chain 7 forked.)
set inst [dict get $found 2]
set cut_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_cut_tie]
set cut [odb::dbNet_create $block scan_fault_cut]
[$cut_tie findITerm L_LO] connect $cut
set scan_input [$inst findITerm SCD]
$scan_input disconnect
$scan_input connect $cut
puts "scan fault: chain 2 position 700, [$inst getName], takes SCD from a tie cell"

# Tie the chain 5 flip-flop's scan enable low through a cell of its own
# The path stays whole, so only the simulation can catch this one.
set inst [dict get $found 5]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L_LO] connect $low
set enable [$inst findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan fault: chain 5 position 900, [$inst getName], has SCE tied low"

write_db $::env(FAULT_DB)
