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

# Functional ports during shift
# The tester holds the functional inputs and masks the functional outputs
# while it shifts, so they are treated like asynchronous pins: bounded to one
# clk_dsp period with the clock latency ignored, and given no hold check.
set functional_inputs [get_ports {rf0_* rf1_* ref0_valid ref0_data[*] ref0_first ref1_valid ref1_data[*] ref1_first hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {ref0_ready ref1_ready wb0_* wb1_* res0_* res1_* hreadyout hrdata[*] hresp}]
set_max_delay 7.52 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 7.52 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
