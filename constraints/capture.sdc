# Morioka-IRT scan capture mode

create_clock -name clk_core -period 40.0 [get_ports clk_core]

# capture: the test muxes put every domain on clk_core and the scan cells take their functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/board.sdc
source $constraints/margins.sdc
source $constraints/tester.sdc
