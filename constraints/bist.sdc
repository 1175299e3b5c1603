# Morioka-IRT memory BIST mode, timed as the functional mode

create_clock -name clk_core -period 6.0 [get_ports clk_core]
create_clock -name clk_rmii -period 20.0 [get_ports clk_rmii]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# BIST runs in functional mode: the test muxes pass each domain's own clock and the chains are idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/board.sdc
source $constraints/margins.sdc
source $constraints/rmii.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc
