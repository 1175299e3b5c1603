# Margins and design limits of every mode

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# No design-wide transition limit: the SRAM views already hold their pins to 1 ns and the
# cells to 2.5 ns, and a design-wide limit would also bind the board-side pad nets, whose
# 25 pF loads give 3.8 ns edges that the RMII pins are built for.
set_max_fanout 8 [current_design]
