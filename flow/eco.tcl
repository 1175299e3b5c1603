# Hold ECO on the routed chip, with its extracted parasitics, and the views that sign-off reads
#
# Repair ahead of routing works from estimated wires. A few paths, mostly from input pads, come out
# of detailed routing a little short of hold at the typical and fast corners. Here hold is repaired
# once more with the extracted wires: only the new buffers are placed, the nets that they cut are
# routed again, and every other cell and wire stays where it is.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $out_dir/8_route.odb {slow typ fast}
propagate_clocks
set_routing_layers -signal $route_layers
read_corner_spefs $out_dir/8_route.spef
set block [ord::get_db_block]

puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Core transitions
# The specification holds the core's data nets to a fifth of the period, 1.2 ns at the slow corner,
# which the constraints cannot carry: sign-off would hold the board-side bond pad nets to it too. So
# the limit is set here, 1.07 ns. Sign-off's timing of the same wires reads about 9% more: a net that
# this stage read at 1.12 ns, with sign-off's capacitance, measured 1.224 ns in sign-off's timing.
# The nets on the pads' board side keep the pads' own limits.
set core_transition_limit 1.07
set board_nets {}
foreach inst [$block getInsts] {
  set pad_pin [$inst findITerm pad]
  if {[[$inst getMaster] isPad] && $pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    lappend board_nets [get_nets -of_objects [get_pins [$inst getName]/pad]]
  }
}
set_dont_touch $board_nets
set_max_transition $core_transition_limit [current_design]

# The nets behind test_mode, scan_en and rst_n are constant in every mode, so the timer gives them
# no edge, and a repair had left a 1.75 ns one behind an inv_1. They switch when the tester changes
# the mode, so the repair runs with each mode's case analysis lifted, and reads it back from the
# mode's constraints afterwards.
set mode_ports [get_ports {test_mode scan_en rst_n}]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis $mode_ports
}
repair_design
foreach mode $modes {
  set_mode $mode
  set stream [open $constraints_dir/$mode.sdc]
  foreach line [split [read $stream] \n] {
    if {[string match "set_case_analysis *" $line]} {
      eval $line
    }
  }
  close $stream
}
set_mode [lindex $modes 0]

# Setup repair, by sizing and buffering only, so that no other cell moves and no pins swap. It
# follows the transition repair, whose buffers speed up paths that hold repair must see.
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_tool_options

# Hold repair
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_tool_options

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "ECO cells added: [llength $added], resized: [llength $resized]"

# Only the new and resized cells move: every other cell is locked while they are legalized.
set changed [concat $added $resized]
set moving [dict create]
foreach inst $changed {
  dict set moving [$inst getName] 1
}
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && ![dict exists $moving $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# The nets of every new or resized cell lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/9_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas

# The views are written ahead of extraction, which drops the router's patches.
write_db $out_dir/9_eco.odb
write_def $out_dir/final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $out_dir/$design.routed.v

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/$design.spef
read_corner_spefs $out_dir/$design.spef
puts "after the ECO, extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
  foreach scene [list $mode ${mode}_typ ${mode}_fast] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
