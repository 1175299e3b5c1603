# Clock trees of clk_core, clk_rmii and clk_ring, with every SRAM clocked ahead of its slice
#
# The SRAM clock pins leave the tree while it is built. Each SRAM then gets a buffer of its own,
# fed from the tap of its group's tree whose arrival, plus that buffer, comes closest to
# sram_clock_lead ahead of the SRAM's read registers. An early SRAM clock shortens the SRAM input
# hold, which at the slow corner needs 1.05 ns at sharp slews, and lengthens the read path.
#
# clk_rmii gets a short tree of its own. The tree builder reaches the RMII registers through the
# test mux from clk_core as well, and balances them with the core, which costs the RMII inputs hold
# cells. So the clk_rmii part of the trees is taken out again and built from the mux's functional
# input alone, which leaves the core tree as it was. The mux's test input is then fed from the core
# tree at the point where, in the test modes, the RMII registers arrive with the core ones.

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
  -buf_list $cts_buffer_cells \
  -sink_clustering_buffer $cts_leaf_cells \
  {*}$cts_tool_options
propagate_clocks
estimate_parasitics -placement

# Takes the tree off a net: its loads go back onto the net, and its cells and their nets go.
proc strip_tree {net} {
  set cells {}
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![string match clkbuf* [$inst getName]]} {
        if {$inversions % 2} {
          error "[$inst getName] sees the clock of [$net getName] inverted"
        }
        lappend loads $iterm
        continue
      }
      lappend cells $inst
      set step [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output_net $nets {
      odb::dbNet_destroy $output_net
    }
  }
  return [llength $cells]
}

# The clk_rmii part out: the pad's net, the mux's and the group gates'
set rmii_mux NULL
foreach inst [$block getInsts] {
  if {[regexp $clock_control_pattern [$inst getName]] && [regexp {u_mux_rmii} [$inst getName]]} {
    set rmii_mux $inst
  }
}
if {$rmii_mux eq "NULL"} {
  error "no RMII clock mux in the clock control"
}
set rmii_nets [list [[pad_pin_of_port $block clk_rmii p2c] getNet] [[$rmii_mux findITerm X] getNet]]
set stripped 0
foreach net $rmii_nets {
  incr stripped [strip_tree $net]
}

set rmii_gates {}
set xs {}
set ys {}
foreach iterm [[[$rmii_mux findITerm X] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $group_gate_cell} {
    lappend rmii_gates $inst
    continue
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $rmii_gates] != $scan_groups || [llength $xs] == 0} {
  error "[$rmii_mux getName] drives [llength $rmii_gates] group gates and [llength $xs] other cells"
}
foreach gate $rmii_gates {
  set net [[$gate findITerm GCLK] getNet]
  incr stripped [strip_tree $net]
  lappend rmii_nets $net
}

# The test input leaves the core tree, with the cells that fed only it.
set rmii_test_input [$rmii_mux findITerm A1]
set net [$rmii_test_input getNet]
$rmii_test_input disconnect
while {[llength [$net getITerms]] == 1} {
  set inst [[driver_of $net] getInst]
  if {![string match clkbuf* [$inst getName]]} {
    break
  }
  set next [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr stripped
  set net $next
}
puts "$stripped cells of the clk_rmii tree taken out"

# The mux moves to the centre of the RMII reset synchronizers, its only other loads, one in each
# port. Each group gate clocks one port's RMII registers and moves to their centre, so its tree
# stays inside the port and the four trees match, while the mux's own tree reaches the four gates.
set hub_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set hub_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
$rmii_mux setLocation $hub_x $hub_y
puts [format "RMII clock mux at %.1f %.1f um" [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y]]
foreach gate $rmii_gates {
  set gate_xs {}
  set gate_ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend gate_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend gate_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set gate_x [expr {round([tcl::mathop::+ {*}$gate_xs] / double([llength $gate_xs]))}]
  set gate_y [expr {round([tcl::mathop::+ {*}$gate_ys] / double([llength $gate_ys]))}]
  $gate setLocation $gate_x $gate_y
  puts [format "  %s, %d registers, at %.1f %.1f um" [$gate getName] [llength $gate_xs] \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
}
detailed_placement

# clk_rmii's own tree, with longer runs between buffers than the core's, which shortens it. The
# pad's net goes last and on its own: built together with the others, its buffers came out weak.
set rmii_options [list \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $rmii_buffer_distance \
  {*}$cts_tool_options]
set rmii_net_names {}
foreach net [lrange $rmii_nets 1 end] {
  lappend rmii_net_names [$net getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $rmii_net_names {*}$rmii_options
propagate_clocks
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [[lindex $rmii_nets 0] getName]] {*}$rmii_options
propagate_clocks
estimate_parasitics -placement

source $flow_dir/sram_clocks.tcl

# RMII test clock
#
# The mux's test input should see clk_core as early as the core registers' mean arrival less the
# RMII tree's own delay behind the mux, which the functional clock measures first. A buffer by the
# core tree's tap that comes closest feeds it, as for the SRAMs, and each round corrects the target
# by what the RMII registers then miss in capture.
proc register_clocks {output} {
  set pins {}
  foreach tap [tree_taps $output] {
    foreach load [[$tap getNet] getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend pins [pin_name $load]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins clock scene} {
  set arrivals {}
  set step [expr {max(1, [llength $pins] / 32)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set arrival [clock_arrival [lindex $pins $index] $clock $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no $clock arrival among [llength $pins] register clocks"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set core_registers {}
set rmii_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_gate_cell || ![regexp $clock_control_pattern [$inst getName]]} {
    continue
  }
  set pins [register_clocks [$inst findITerm GCLK]]
  switch [gate_domain $inst] {
    core {lappend core_registers {*}$pins}
    rmii {lappend rmii_registers {*}$pins}
  }
}
set core_mean [mean_arrival $core_registers clk_core func]
set rmii_behind [expr {[mean_arrival $rmii_registers clk_rmii func] - \
  [clock_arrival [pin_name [$rmii_mux findITerm A0]] clk_rmii]}]
set target [expr {$core_mean - $rmii_behind}]

set buffer [odb::dbInst_create $block $buffer_master "[$rmii_mux getName]_clock_buffer"]
set net [odb::dbNet_create $block "[$rmii_mux getName]_test_clock"]
$net setSigType CLOCK
[$buffer findITerm X] connect $net
$rmii_test_input connect $net

set core_taps [tree_taps [pad_pin_of_port $block clk_core p2c]]
lassign [location $rmii_test_input] mux_x mux_y
set correction 0.0
set best {}
for {set round 0} {$round < 4} {incr round} {
  set choice {}
  set choice_error Inf
  foreach tap $core_taps {
    lassign [location $tap] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set arrival [clock_arrival [pin_name $tap]]
    if {$distance > $tap_reach || $arrival eq ""} {
      continue
    }
    set estimate [expr {$arrival + $tap_buffer_delay + $distance * $tap_wire_delay}]
    set error [expr {abs($estimate + $correction - $target)}]
    if {$error < $choice_error} {
      set choice_error $error
      set choice [list $tap $x $y $estimate]
    }
  }
  if {$choice eq ""} {
    error "no tap of the clk_core tree within $tap_reach um of [$rmii_mux getName]"
  }
  lassign $choice tap x y estimate
  connect_buffer $buffer $tap $x $y
  estimate_parasitics -placement
  set arrival [clock_arrival [pin_name $rmii_test_input] clk_core capture]
  set offset [expr {$core_mean - [mean_arrival $rmii_registers clk_core capture]}]
  puts [format "RMII test clock round %d: %s, RMII registers %.3f ns from the core ones in capture" \
    $round [[$tap getInst] getName] [expr {-$offset}]]
  if {$best eq "" || abs($offset) < [lindex $best 0]} {
    set best [list [expr {abs($offset)}] $tap $x $y]
  }
  if {abs($offset) < $tap_tolerance} {
    break
  }
  set target [expr {$arrival + $offset}]
  set correction [expr {$arrival - $estimate}]
}
lassign $best offset tap x y
connect_buffer $buffer $tap $x $y
estimate_parasitics -placement

puts "RMII clocks (slow corner, mean arrival at the registers, ns):"
puts [format "  functional: clk_rmii %.3f, clk_core %.3f" [mean_arrival $rmii_registers clk_rmii func] $core_mean]
puts [format "  capture: RMII %.3f, core %.3f" \
  [mean_arrival $rmii_registers clk_core capture] [mean_arrival $core_registers clk_core capture]]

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
