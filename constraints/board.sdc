# Board edges and loads at the pads, the same in every mode

set_input_transition 1.0 [all_inputs]

# RMII test load on the transmit pins, 10 pF on every other output
set_load 25.0 [get_ports {port*_txd* port*_tx_en}]
set_load 10.0 [get_ports {ring_out sync_out scan_out*}]
