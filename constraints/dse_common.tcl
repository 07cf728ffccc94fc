# Clocks, crossings and port environment

# Clocks
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.23 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp hclk}]

# Crossings between hclk and clk_dsp
# The clocks are asynchronous. Every crossing goes through a two-stage
# synchronizer or a handshake-qualified register, so its delay is bounded to
# one clk_dsp period and the meaningless hold check is dropped.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning; the setup side keeps the bound above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]

# Reset inputs
# Both resets are asserted asynchronously and released through their own
# reset synchronizer, so they get the crossing bound instead of a port budget.
# rst_dsp_n also reaches hclk flip-flops, through the AND with hresetn that
# feeds the reset synchronizer of the handshake's hclk side, and the same
# bound covers that path.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {rst_dsp_n hresetn}]
# Reset release is synchronized inside the block; a hold check from the pin has no meaning.
set_false_path -hold -from [get_ports {rst_dsp_n hresetn}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
