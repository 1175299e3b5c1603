# Scan ports in shift, each chain against its group's clock

# Chains 2g and 2g+1 shift on group g. The tester drives scan_in from 5 to 20 ns after
# the group's edge and strobes scan_out 20 ns before its next one.
for {set group 0} {$group < 4} {incr group} {
    set first [expr {2 * $group}]
    set second [expr {2 * $group + 1}]
    set inputs [get_ports [list scan_in\[$first\] scan_in\[$second\]]]
    set outputs [get_ports [list scan_out\[$first\] scan_out\[$second\]]]
    set_input_delay -clock clk_scan$group -max 20.0 $inputs
    set_input_delay -clock clk_scan$group -min 5.0 $inputs
    set_output_delay -clock clk_scan$group -max 20.0 $outputs
    set_output_delay -clock clk_scan$group -min 0.0 $outputs
}

# The tester holds the functional inputs while the chains shift, and reads no functional
# output, so these pins keep only a bound of one group period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {port*_rxd* port*_crs_dv port*_rx_er ring_in ring_frame cycle_start_in}]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {port*_txd* port*_tx_en ring_out sync_out}]
