# Detailed route and filler cells

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $out_dir/7_groute.odb {slow typ fast}
propagate_clocks
set_routing_layers -signal $route_layers

# Filler cells go in ahead of detailed routing, which then routes clean around them. Decap cells
# are left out, since they break the kit's rule M1.b.
filler_placement $filler_cells
global_connect
check_placement
check_supplies

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas

# The chip's ports lie on the bond pads, whose pins reach from Metal2 to TopMetal2. Their shapes
# move down to the top signal layer, still on the pad's metal, so that no signal net lies above it.
set block [ord::get_db_block]
set top_routing [[ord::get_db_tech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set high 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        set layer $top_routing
        set high 1
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {!$high} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $moved {*}$shape
    }
    $moved setPlacementStatus $status
  }
}

# The database is written ahead of extraction, which drops the router's patches. The ECO stage
# reads it with these parasitics.
write_db $out_dir/8_route.odb

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/8_route.spef
read_corner_spefs $out_dir/8_route.spef
puts "routed and extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
  foreach scene [list $mode ${mode}_typ ${mode}_fast] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
