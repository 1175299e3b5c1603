# The clk_rmii trees of one stage's database: root, group gates, buffers, nets, sinks and insertion

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set stage 9_eco
if {[info exists ::env(RMII_TREES_STAGE)] && $::env(RMII_TREES_STAGE) ne ""} {
  set stage $::env(RMII_TREES_STAGE)
}
set ::clock_tree_built 1
load_stage $out_dir/$stage.odb
propagate_clocks
set_scene func

# Routed stages are timed on their own extraction, as the RMII paths are, the others on estimates.
if {$stage eq "9_eco"} {
  read_spef $out_dir/$design.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "clk_rmii trees of $out_dir/$stage.odb"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point {xy} {
  return [format "(%.0f, %.0f)" [microns [lindex $xy 0]] [microns [lindex $xy 1]]]
}

# Routed length where the net has wires, and the half perimeter of its pins
proc net_wire {net} {
  set routed 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [$wire getLength]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl 0
  if {[llength $xs] > 0} {
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [list [microns $routed] [microns $hpwl]]
}

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of a tree from its root net, each as level, net and driver; and the sinks with their level
proc walk_tree {root} {
  set nets {}
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level
    lappend nets [list $level $net [[driver_of $net] getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [cell_output $inst]
      if {[tree_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}]]
      } else {
        lappend sinks [list $iterm $level]
      }
    }
  }
  return [list $nets $sinks]
}

# Late rising arrival of clk_rmii at a pin, slow corner, functional mode
proc clock_arrival {pin} {
  tee -variable report -quiet [list report_arrival -scene func -digits 3 $pin]
  if {![regexp {\(clk_rmii \^\) r -?[0-9.]+:(-?[0-9.]+)} $report -> time]} {
    error "no rising clk_rmii arrival at [get_full_name $pin]"
  }
  return $time
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of clk_rmii by instance name
set register_pins [dict create]
foreach pin [all_registers -clock clk_rmii -edge_triggered -clock_pins] {
  dict set register_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# Root: the pad, its net to the mux, and the mux's net to the group gates and reset synchronizers
set pad_pin [pad_pin_of_port $block clk_rmii p2c]
set pad_point [centre [$pad_pin getInst]]
set mux NULL
foreach inst [$block getInsts] {
  if {[regexp $clock_control_pattern [$inst getName]] && [regexp {u_mux_rmii} [$inst getName]]
      && [$inst findITerm A0] ne "NULL"} {
    set mux $inst
  }
}
if {$mux eq "NULL"} {
  error "no RMII clock mux in the clock control"
}
set mux_point [centre $mux]
puts [format "pad %s at %s, mux %s at %s, %.0f um apart" [[$pad_pin getInst] getName] [point $pad_point] \
  [$mux getName] [point $mux_point] [microns [distance $pad_point $mux_point]]]

set gates {}
foreach {label net} [list pad [$pad_pin getNet] mux [[$mux findITerm X] getNet]] {
  lassign [walk_tree $net] nets sinks
  set routed 0.0
  set hpwl 0.0
  foreach entry $nets {
    lassign [net_wire [lindex $entry 1]] net_routed net_hpwl
    set routed [expr {$routed + $net_routed}]
    set hpwl [expr {$hpwl + $net_hpwl}]
  }
  set names {}
  foreach entry $sinks {
    lassign $entry iterm level
    set inst [$iterm getInst]
    lappend names "[$inst getName] ([[$inst getMaster] getName], level $level)"
    if {[[$inst getMaster] getName] eq $group_gate_cell} {
      lappend gates $inst
    }
  }
  puts [format "%s tree: %d buffers, wire %.0f um routed, %.0f um half perimeter, sinks: %s" $label \
    [expr {[llength $nets] - 1}] $routed $hpwl [join $names {, }]]
}
if {[llength $gates] != $scan_groups} {
  error "[$mux getName] reaches [llength $gates] group gates"
}
puts [format "mux input arrival %.3f ns" [clock_arrival [iterm_pin [$mux findITerm A0]]]]

# Group trees, port n on group gate n-1
set summary {}
foreach gate [lsort -command {apply {{a b} {expr {[gate_group $a] - [gate_group $b]}}}} $gates] {
  set port [expr {[gate_group $gate] + 1}]
  set gate_point [centre $gate]
  lassign [walk_tree [[$gate findITerm GCLK] getNet]] nets sinks

  # sinks and their spread
  set xs {}
  set ys {}
  set kinds [dict create]
  set arrivals {}
  set levels {}
  foreach entry $sinks {
    lassign $entry iterm level
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend levels $level
    set name [$inst getName]
    if {[dict exists $register_pins $name]} {
      if {[string first "u_core.ports\[[expr {$port - 1}]\]." [get_full_name [dict get $register_pins $name]]] != 0} {
        error "register $name on [$gate getName] is not port $port's"
      }
      dict incr kinds registers
      lappend arrivals [clock_arrival [dict get $register_pins $name]]
    } else {
      dict incr kinds [[$inst getMaster] getName]
    }
  }
  set sink_centre [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
  set spread {}
  foreach entry $sinks x $xs y $ys {
    lappend spread [list [distance [list $x $y] $sink_centre] [[[lindex $entry 0] getInst] getName] $x $y]
  }
  set spread [lsort -integer -decreasing -index 0 $spread]
  set distances [lmap entry $spread {lindex $entry 0}]
  set far 0
  foreach value $distances {
    if {$value > [ord::microns_to_dbu 300]} {
      incr far
    }
  }

  puts ""
  puts [format "port %d: %s at %s, %.0f um from the mux, %.0f um from its sinks' centre" $port [$gate getName] \
    [point $gate_point] [microns [distance $gate_point $mux_point]] [microns [distance $gate_point $sink_centre]]]
  puts [format "  gate clock arrival %.3f ns" [clock_arrival [iterm_pin [$gate findITerm CLK]]]]
  puts [format "  sinks %d (%s), centre %s, box %s to %s" [llength $sinks] \
    [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] [point $sink_centre] \
    [point [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]] \
    [point [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]]
  puts [format "  sink distance from the centre: mean %.0f um, %d over 300 um, farthest:" \
    [microns [expr {round([mean $distances])}]] $far]
  foreach entry [lrange $spread 0 2] {
    lassign $entry value name x y
    puts [format "    %.0f um %s at %s" [microns $value] $name [point [list $x $y]]]
  }
  puts [format "  insertion at the registers, slow corner: min %.3f, mean %.3f, max %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]

  # buffers by level
  set masters [dict create]
  set by_level [dict create]
  set routed 0.0
  set hpwl 0.0
  foreach entry $nets {
    lassign $entry level net driver
    lassign [net_wire $net] net_routed net_hpwl
    set routed [expr {$routed + $net_routed}]
    set hpwl [expr {$hpwl + $net_hpwl}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    dict lappend by_level $level $fanout
    if {$level > 0} {
      dict incr masters [string map {sg13g2_ {}} [[$driver getMaster] getName]]
    }
  }
  puts [format "  buffers %d (%s), sink levels %d to %d, wire %.0f um routed, %.0f um half perimeter" \
    [expr {[llength $nets] - 1}] [join [lmap {master count} [lsort -stride 2 $masters] {format "%d %s" $count $master}] {, }] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $routed $hpwl]
  puts "  level: nets, fanout min to max, sum"
  foreach level [lsort -integer [dict keys $by_level]] {
    set fanouts [dict get $by_level $level]
    puts [format "    %2d: %3d, %d to %d, %d" $level [llength $fanouts] [tcl::mathfunc::min {*}$fanouts] \
      [tcl::mathfunc::max {*}$fanouts] [tcl::mathop::+ {*}$fanouts]]
  }
  puts "  level driver master place fanout routed_um hpwl_um"
  foreach entry $nets {
    lassign $entry level net driver
    lassign [net_wire $net] net_routed net_hpwl
    puts [format "    %2d %-40s %-16s %-14s %3d %6.0f %6.0f" $level [$driver getName] \
      [string map {sg13g2_ {}} [[$driver getMaster] getName]] [point [centre $driver]] \
      [expr {[llength [$net getITerms]] - 1}] $net_routed $net_hpwl]
  }
  lappend summary [format "%-4d %5d %5d %7.0f %7.0f %8.3f %8.3f %8.3f %6.0f %4d" $port [llength $sinks] \
    [expr {[llength $nets] - 1}] $routed $hpwl [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [microns [lindex $distances 0]] [tcl::mathfunc::max {*}$levels]]
}

puts ""
puts [format "%-4s %5s %5s %7s %7s %8s %8s %8s %6s %4s" port sinks cells routed hpwl min_ns mean_ns max_ns far_um deep]
puts [join $summary \n]
