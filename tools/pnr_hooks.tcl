# laypnr's own options for the layout stages, sourced by flow/setup.tcl through PNR_HOOKS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts_tool_options [list -max_skew $cts_max_skew]

# laypnr estimates routability at placement, congested gcells to a report.
proc report_routability {report_file} {
  check_routability -allow_congestion -report_file $report_file
}
