# Margins and design limits of every mode

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cells allow 2.5 ns edges at the slow corner. We hold every net to 1 ns, the SRAM
# library's own default, so that SRAM pins and delay tables stay in range.
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]
