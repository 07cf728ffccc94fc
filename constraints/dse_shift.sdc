# Scan shift mode

set clk_dsp_period 40.0
set hclk_period 40.0
source constraints/dse_common.tcl

# Shift with scan enabled and clock gates forced on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ahb_outside [at_mean_arrival hclk]

source constraints/dse_scan.tcl
