# Margins and design limits of every mode

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limit, a fifth of the core period, on every net. It also reaches the
# board-side pad nets, whose 25 pF and 10 pF loads give edges of 3.7 to 5.1 ns. Sign-off
# lists those pins with the pads and holds them to the pads' delay tables instead.
set_max_transition 1.5 [current_design]

# The clock trees get no tighter limit of their own. Sign-off's timer counts the pins of a
# propagated clock as data, and the router takes a -clock_path limit as the slew that the
# tree's leaves aim at, so any limit that the trunks meet would loosen its 84 ps target.

set_max_fanout 8 [current_design]
