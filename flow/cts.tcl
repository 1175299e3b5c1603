# Clock trees of clk_core, clk_rmii and clk_ring, with every SRAM clocked ahead of its slice
#
# The SRAM clock pins leave the tree while it is built. Each SRAM then gets a buffer of its own,
# fed from the tap of its group's tree whose arrival, plus that buffer, comes closest to
# sram_clock_lead ahead of the SRAM's read registers. An early SRAM clock shortens the SRAM input
# hold, which at the slow corner needs 1.05 ns at sharp slews, and lengthens the read path.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage $out_dir/4_place.odb
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set group_net NULL
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no clock on $pin"
    }
    set net [$iterm getNet]
    if {$group_net ne "NULL" && $net ne $group_net} {
      error "the clock pins of [$inst getName] lie on different nets"
    }
    set group_net $net
    lappend pins $iterm
  }
  set gate [[driver_of $group_net] getInst]
  if {[[$gate getMaster] getName] ne $group_gate_cell} {
    error "[$inst getName] is clocked by [$gate getName], not by a group gate"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend srams [list $inst $gate]
}
puts "[llength $srams] SRAMs taken off the clock tree"

# Trees
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  {*}$cts_tool_options
propagate_clocks
estimate_parasitics -placement

source $flow_dir/sram_clocks.tcl

detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out_dir/5_cts.odb
