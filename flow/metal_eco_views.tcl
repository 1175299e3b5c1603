# Release 2.1: the database, netlist, parasitics and timing of the routed metal ECO

source [file join [file dirname [info script]] setup.tcl]
set eco_dir $::env(ECO_PNR_DIR)

foreach lef $lefs {
  read_lef $lef
}
read_def $eco_dir/final.def
read_constraints {slow typ fast}
set_dont_use $dont_use
source $platform/setRC.tcl
set ::clock_tree_built 1
propagate_clocks
set block [ord::get_db_block]

check_antennas
write_db $eco_dir/10_metal_eco.odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $eco_dir/$design.routed.v

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco_dir/$design.spef
read_corner_spefs $eco_dir/$design.spef

puts "after the metal ECO, extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
  foreach scene [list $mode ${mode}_typ ${mode}_fast] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}

# The new flop and the registers that it talks to
set schedule u_core.u_schedule
set registers [list spare_12_21_dfrbp_1 "$schedule.sync_out\$_DFFE_PP0P_"]
foreach bit {0 1 2} {
  lappend registers "$schedule.sync_remaining\[$bit\]\$_DFFE_PP0P_"
}
set_scene func
report_checks -to [get_pins u_core.u_schedule.sync_out\$_DFFE_PP0P_/D] -path_delay max -format full_clock_expanded
report_checks -through [get_pins spare_12_21_dfrbp_1/D] -path_delay max -format full_clock_expanded -fields {slew cap}
report_checks -from [get_pins spare_12_21_dfrbp_1/CLK] -path_delay max -format full_clock_expanded -fields {slew cap}
set_scene func_fast
report_checks -through [get_pins spare_12_21_dfrbp_1/D] -path_delay min -format full_clock_expanded -fields {slew cap}
report_checks -from [get_pins spare_12_21_dfrbp_1/CLK] -path_delay min -format full_clock_expanded -fields {slew cap}
set_scene func
foreach net {u_core.u_schedule.sync_done u_core.u_schedule.sync_remaining[0]
             u_core.u_schedule.sync_remaining[1] _021121_ net6221} {
  report_net $net
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
