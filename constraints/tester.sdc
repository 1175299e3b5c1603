# Tester timing in scan capture, every pin against the test clock at its pad

# The tester drives its inputs from 5 to 20 ns after the test clock edge and strobes
# the outputs 20 ns before the next edge. In test mode the reset goes straight to
# every register, so it is a tester input like the rest.
set tester_inputs [get_ports {rst_n port*_rxd* port*_crs_dv port*_rx_er ring_in ring_frame cycle_start_in scan_in*}]

set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs

set_output_delay -clock clk_core -max 20.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
