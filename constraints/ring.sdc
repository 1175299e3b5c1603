# Register ring, 50 ns each way against clk_ring at its pad

set_input_delay -clock clk_ring -max 50.0 [get_ports {ring_in ring_frame}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_in ring_frame}]

set_output_delay -clock clk_ring -max 50.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_out]
