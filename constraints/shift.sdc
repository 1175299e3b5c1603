# Morioka-IRT scan shift mode

create_clock -name clk_core -period 10.0 [get_ports clk_core]

# shift: the test muxes put every domain on clk_core and the scan cells take their chain data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Group g's gates pass every fourth pulse of clk_core, a quarter period after group g-1.
# The gates are found by cell and name, since synthesis and layout rename the levels above them.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *]
for {set group 0} {$group < 4} {incr group} {
    set pins {}
    foreach gate $gates {
        if {[regexp {u_clock_control.*u_gate_[a-z]+([0-3])} [get_full_name $gate] -> number] && $number == $group} {
            lappend pins {*}[get_pins -of_objects $gate -filter "direction == output"]
        }
    }
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
    # group clock on the three gate outputs of group g (core, rmii and ring)
    create_generated_clock -name clk_scan$group -source [get_ports clk_core] -master_clock clk_core -edges $edges $pins
}

set constraints [file dirname [info script]]
source $constraints/board.sdc
source $constraints/margins.sdc
source $constraints/scan.sdc
