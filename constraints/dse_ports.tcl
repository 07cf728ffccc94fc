# Functional port budgets

# West edge: RF from the beamformer
set rf_inputs [get_ports {rf0_valid rf0_data[*] rf0_first rf1_valid rf1_data[*] rf1_first}]
set_input_delay {*}$dsp_outside -max 3.4 $rf_inputs
set_input_delay {*}$dsp_outside -min 0.0 $rf_inputs

# East edge: reference from the frame store
set ref_inputs [get_ports {ref0_valid ref0_data[*] ref0_first ref1_valid ref1_data[*] ref1_first}]
set_input_delay {*}$dsp_outside -max 4.1 $ref_inputs
set_input_delay {*}$dsp_outside -min 0.0 $ref_inputs
set_output_delay {*}$dsp_outside -max 3.8 [get_ports {ref0_ready ref1_ready}]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports {ref0_ready ref1_ready}]

# East edge: write-back and results
set east_outputs [get_ports {wb0_* wb1_* res0_* res1_*}]
set_output_delay {*}$dsp_outside -max 3.8 $east_outputs
set_output_delay {*}$dsp_outside -min 0.0 $east_outputs

# South edge: AHB-Lite on hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_outside -max 6.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 6.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs
