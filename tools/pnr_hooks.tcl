# laypnr's own options for the layout stages, sourced by flow/setup.tcl through PNR_HOOKS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Unless told otherwise
# it also copies the clock muxes, whose copies the RMII test clock tap would leave unfed.
set cts_tool_options [list -max_skew $cts_max_skew -no_gate_clones]

# laypnr's hold repair pads ends that meet the margin narrowly as well. On the routed chip only
# the ends that miss the margin are repaired.
set eco_hold_tool_options [list -hold_missed_only]

# On the routed chip setup is repaired by sizing and buffering alone, so that no cell moves
# and no pin swaps, and only the changed cells' nets are routed again.
set eco_setup_tool_options [list -sequence {size buffer}]

# laypnr's setup repair at global route sizes every cell for slack and area, most of them on paths
# that met. Only the cells of the paths under the margin are changed.
set groute_setup_tool_options [list -few_cells]

# laypnr estimates routability at placement, congested gcells to a report.
proc report_routability {report_file} {
  check_routability -allow_congestion -report_file $report_file
}

# laypnr's placement and setup repair give the slack beyond the margin back for area.
proc design_options {} {
  set_opt_config -spend_slack 1
}
