# laypnr's own options for the layout stages, sourced by flow/setup.tcl through PNR_HOOKS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts_tool_options [list -max_skew $cts_max_skew]
