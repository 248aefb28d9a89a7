# Scan shift ports, on the tester's scan clock

set scan_inputs [get_ports {utp_in_data[*] utp_in_soc utp_in_enb_n utp_out_enb_n spi_cs_n spi_mosi line_rx_clk[*] line_rx_data[*] line_rx_sync[*]}]
set scan_outputs [get_ports {utp_in_clav utp_out_data[*] utp_out_soc utp_out_clav spi_miso irq_n line_tx_clk[*] line_tx_data[*]}]
set scan_outside [list -clock [get_clocks scan_clk]]

set_input_delay {*}$scan_outside -max 20.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 20.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs
