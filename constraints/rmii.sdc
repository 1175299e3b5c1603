# RMII ports, against the reference clock at its pad

set rmii_inputs [get_ports {port*_rxd* port*_crs_dv port*_rx_er}]
set rmii_outputs [get_ports {port*_txd* port*_tx_en}]

set_input_delay -clock clk_rmii -max 10.0 $rmii_inputs
set_input_delay -clock clk_rmii -min 2.0 $rmii_inputs

set_output_delay -clock clk_rmii -max 8.0 $rmii_outputs
set_output_delay -clock clk_rmii -min 0.0 $rmii_outputs
