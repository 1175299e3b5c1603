# Clock crossings and asynchronous pins of the functional modes

# The three clocks are asynchronous. Every crossing ends in a synchronizer, a Gray-coded
# FIFO pointer or a word held until its toggle has crossed, and has no hold check. A Gray
# pointer's bits must reach their synchronizer within one period of the faster clock, so
# that it samples one of two neighbouring codes: one core period, 6.0 ns. A held word is
# read two core edges after its toggle's first synchronizer stage, so it would allow two
# core periods, but it keeps the one-period bound of its toggle, which the layout meets.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_rmii] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rmii] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rmii]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rmii]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The reset and the cycle start pulse come from the board at any time and only reach
# synchronizers and the clear pins that they release. The scan inputs only reach scan
# data pins, which scan_en deselects in these modes. They carry no input delay, so a
# bound from the pad is all that is timed.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n cycle_start_in scan_in*}]

# The board reads sync_out as an asynchronous pulse of ten core cycles, and the scan
# outputs only matter to the tester. Their edges have to leave the pads within two core
# cycles of the register's clock edge.
set_max_delay 12.0 -ignore_clock_latency -to [get_ports {sync_out scan_out*}]
