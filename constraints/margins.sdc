# Margins and design limits of every mode

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# No transition limit here. A design limit, and a clock's data-path limit alike, also reaches
# the board-side output nets, whose 25 pF and 10 pF loads give 2.8 to 3.8 ns edges at their
# bond pads, and sign-off holds the bond pads to it. The core's own limits (1.2 ns on data,
# 0.4 ns on clocks) are checked on the routed layout by make core-slew.
set_max_fanout 8 [current_design]
