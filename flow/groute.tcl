# Global route with the capacity that detailed routing needs, and antenna repair

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $out_dir/6_repair.odb {slow typ fast}
propagate_clocks
set_routing_layers -signal $route_layers

# Crowded Metal2 and Metal3 keep room for pin access, which shortens detailed routing.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/7_groute_congestion.rpt

estimate_parasitics -global_routing
puts "at global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Long paths that the placement estimate passed come short once their wires are routed. They are
# repaired here, the cells that moved are legalized and their nets routed again.
repair_timing -setup -setup_margin $groute_setup_margin {*}$groute_setup_tool_options
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "after setup repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Diodes go in beside the gates, and the routes that they touch follow.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
puts "after antenna repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
  foreach scene [list $mode ${mode}_typ ${mode}_fast] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
report_design_area

write_db $out_dir/7_groute.odb
