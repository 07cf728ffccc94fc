# Implementation flow

# Leave scan_en and test_mode free, so that the shift paths and the test
# multiplexers are timed and get hold repair alongside the functional paths.
set scan_inputs_free 1
source constraints/dse_func.sdc

# Scan enable changes only while the clocks run at the 40 ns shift rate, so
# its setup is relaxed to five clk_dsp periods and its hold stays at the
# launch edge. Without this the flow sizes an 11,760-pin enable tree for 7.52 ns.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# The same relaxation for the hclk registers' scan enables. The clk_dsp to
# hclk crossing bound of 7.52 ns would otherwise override the multicycle, and
# the flow would size the enable tree to reach the hclk registers in it.
set_max_delay 37.6 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
