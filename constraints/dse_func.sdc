# Functional mode

set clk_dsp_period 7.52
set hclk_period 14.99
source constraints/dse_common.tcl

# Hold scan and test inputs at their mission values
if {![info exists scan_inputs_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ahb_outside [at_mean_arrival hclk]

source constraints/dse_ports.tcl
source constraints/dse_scan.tcl
