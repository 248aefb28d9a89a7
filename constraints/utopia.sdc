# UTOPIA Level 1, both directions, from the pins

set utopia_inputs [get_ports {utp_in_data[*] utp_in_soc utp_in_enb_n utp_out_enb_n}]
set utopia_outputs [get_ports {utp_in_clav utp_out_data[*] utp_out_soc utp_out_clav}]
set utopia_outside [list -clock [get_clocks utopia_clk]]

set_input_delay {*}$utopia_outside -max 18.0 $utopia_inputs
set_input_delay {*}$utopia_outside -min 0.0 $utopia_inputs
set_output_delay {*}$utopia_outside -max 16.0 $utopia_outputs
set_output_delay {*}$utopia_outside -min 0.0 $utopia_outputs
