# Scan ports

# Chains 0 to 6 hold the clk_dsp registers and chain 7 the hclk registers,
# so each scan port is timed against its own chain's clock.
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set dsp_scan_delay [expr {0.4 * $clk_dsp_period}]
set_input_delay {*}$dsp_outside -max $dsp_scan_delay $dsp_scan_inputs
set_input_delay {*}$dsp_outside -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max $dsp_scan_delay $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_scan_outputs

set ahb_scan_delay [expr {0.4 * $hclk_period}]
set_input_delay {*}$ahb_outside -max $ahb_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max $ahb_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]
