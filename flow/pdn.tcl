# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails feed the cells from TopMetal1 straps, which are the block's
# supply pins. Metal5 straps run across the whole core, SRAMs included,
# and tie the SRAMs' Metal4 supply pins to TopMetal1. TopMetal2 is the chip's.
# The Metal5 straps sit mid-row: over a rail they block the rail's via stacks
# of the other supply, and the grid then fails its channel repair.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 30.24 -spacing 13.32 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins
# The 30.24 um strap pitch puts at least one VDD strap across the 38.8 um tall
# periphery supply (VDD!) of every SRAM, wherever the SRAM lies.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
