# Wire, delay and slack between each RMII pad and its register, routed, in functional mode

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set ::clock_tree_built 1
load_stage $out_dir/9_eco.odb {slow typ fast}
propagate_clocks
read_spef $out_dir/$design.spef
set block [ord::get_db_block]

# Routed length of the nets between the pad cell and the register, their branches included, and
# the pin to pin distance along the path, which leaves the branches out
proc path_wire {points first last} {
  global block
  set routed 0
  set distance 0
  set seen {}
  for {set index $first} {$index <= $last} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {$index > $first && $net_name eq $previous_net} {
      lassign [pin_location $previous_pin] x0 y0
      lassign [pin_location $pin] x1 y1
      incr distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$net_name ni $seen} {
      lappend seen $net_name
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        incr routed [$wire getLength]
      }
    }
    set previous_net $net_name
    set previous_pin $pin
  }
  return [list [ord::dbu_to_microns $routed] [ord::dbu_to_microns $distance]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no shape for pin [get_full_name $pin]"
  }
  return [list $x $y]
}

proc pad_index {points} {
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [string match u_pad_* [get_full_name [$pin instance]]]} {
      return $index
    }
    incr index
  }
  error "path without a pad cell"
}

proc worst_path {side scene args} {
  set ends [find_timing_paths -path_delay $side -scenes $scene {*}$args]
  if {[llength $ends] == 0} {
    error "no $side path at $scene for $args"
  }
  return [lindex $ends 0]
}

# Cells on the link, by instance and master
proc link_cells {points first last} {
  set cells {}
  for {set index $first} {$index <= $last} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set instance [$pin instance]
    if {$index == $first} {
      continue
    }
    lappend cells "[get_full_name $instance]:[get_property [get_property $instance liberty_cell] name]"
  }
  return $cells
}

proc arrival {points index} {
  return [get_property [lindex $points $index] arrival]
}

# Path points start at the register's output, so the launch clock's arrival at its clock pin comes
# from the expanded report, where the clock gates' pins come first.
proc launch_clock_arrival {register scene args} {
  tee -variable report -quiet [list report_checks -path_delay max -scenes $scene -format full_clock_expanded {*}$args]
  foreach line [split $report \n] {
    if {[string first " $register/CLK (" $line] >= 0 && [regexp {(-?[0-9.]+) [v^] } $line -> time]} {
      return $time
    }
  }
  error "no clock pin of $register in the path for $args"
}

puts [format "%-14s %-4s %8s %8s %8s %8s %8s %8s %8s  %s" pin side route_um path_um pad_ns link_ns setup_ns hold_ns \
  hold_fast register]
foreach port {1 2 3 4} {
  foreach signal {rxd[0] rxd[1] crs_dv rx_er txd[0] txd[1] tx_en} {
    set name port${port}_$signal
    if {[string match rx* $signal] || $signal eq "crs_dv"} {
      set side in
      set through [list -from [get_ports $name]]
    } else {
      set side out
      set through [list -to [get_ports $name]]
    }
    set setup_end [worst_path max func {*}$through]
    set hold_end [worst_path min func {*}$through]
    set fast_end [worst_path min func_fast {*}$through]
    set points [get_property $setup_end points]
    set pad [pad_index $points]

    # The link runs from the pad cell's output to the register's data pin, or from the register's
    # clock pin, clock to output included, to the pad cell's input.
    if {$side eq "in"} {
      set last [expr {[llength $points] - 1}]
      set pad_delay [expr {[arrival $points [expr {$pad + 1}]] - [arrival $points $pad]}]
      set link_delay [expr {[arrival $points $last] - [arrival $points [expr {$pad + 1}]]}]
      set wire [path_wire $points [expr {$pad + 1}] $last]
      set cells [link_cells $points [expr {$pad + 1}] $last]
      set register [get_full_name [get_property $setup_end endpoint]]
    } else {
      set register [get_full_name [[get_property [lindex $points 0] pin] instance]]
      set pad_delay [expr {[arrival $points [expr {$pad + 1}]] - [arrival $points $pad]}]
      set link_delay [expr {[arrival $points $pad] - [launch_clock_arrival $register func {*}$through]}]
      set wire [path_wire $points 0 $pad]
      set cells [link_cells $points 0 $pad]
    }
    puts [format "%-14s %-4s %8.0f %8.0f %8.2f %8.2f %8.2f %8.2f %8.2f  %s" $name $side {*}$wire $pad_delay \
      $link_delay [get_property $setup_end slack] [get_property $hold_end slack] \
      [get_property $fast_end slack] $register]
    puts "               link cells: [expr {[llength $cells] ? [join $cells {, }] : {none}}]"
  }
}

# clk_rmii group trees

# Late rising arrival of clk_rmii at a register's clock pin, slow corner, functional mode
proc clock_arrival {pin} {
  tee -variable report -quiet [list report_arrival -scene func -digits 3 $pin]
  if {![regexp {\(clk_rmii \^\) r -?[0-9.]+:(-?[0-9.]+)} $report -> time]} {
    error "no rising clk_rmii arrival at [get_full_name $pin]"
  }
  return $time
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port n's RMII side runs on group gate n-1. Every register on that tree must be the port's own.
set_scene func
set tree_pins [dict create]
foreach pin [all_registers -clock clk_rmii -edge_triggered -clock_pins] {
  set instance [[sta::sta_to_db_pin $pin] getInst]
  set gate [group_gate $instance]
  if {$gate eq "NULL"} {
    continue
  }
  if {[gate_domain $gate] ne "rmii"} {
    error "clk_rmii register [$instance getName] sits on [$gate getName], outside the rmii domain"
  }
  set port [expr {[gate_group $gate] + 1}]
  set register [get_full_name [$pin instance]]
  if {[string first "u_core.ports\[[expr {$port - 1}]\]." $register] != 0} {
    error "register $register on [$gate getName] is not port $port's"
  }
  dict lappend tree_pins $port $pin
}

# recovery and removal paths from a reset synchronizer
proc release_paths {cells side scene} {
  set ends {}
  foreach end [find_timing_paths -from $cells -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1] {
    if {[$end check_role] in {recovery removal}} {
      lappend ends $end
    }
  }
  if {[llength $ends] == 0} {
    error "no recovery or removal path from [get_full_name $cells] at $scene"
  }
  return $ends
}

proc worst_slack {ends} {
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# The synchronizer flop that starts the recovery paths is the one that releases the registers.
set reset_pattern {u_core.u_reset_rmii%d.*/CLK}
puts ""
puts [format "%-4s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" port regs mean_ns min_ns max_ns sync_ns \
  diff_ns released recovery rec_fast removal rem_fast]
foreach port {1 2 3 4} {
  if {![dict exists $tree_pins $port]} {
    error "no registers on the clk_rmii group gate of port $port"
  }
  set arrivals [lmap pin [dict get $tree_pins $port] {clock_arrival $pin}]
  set sync_pins [get_pins -quiet [format $reset_pattern $port]]
  if {[llength $sync_pins] == 0} {
    error "no reset synchronizer flops match [format $reset_pattern $port]"
  }
  set sync_cells [get_cells -of_objects $sync_pins]
  set recovery [release_paths $sync_cells max func]
  set releasing [get_cells -of_objects [get_property [lindex $recovery 0] startpoint]]
  set sync_arrival [clock_arrival [get_pins -of_objects $releasing -filter "is_register_clock"]]
  set released [llength [lsort -unique [lmap end $recovery {get_full_name [get_property $end endpoint]}]]]
  puts [format "%-4s %5d %8.3f %8.3f %8.3f %8.3f %+8.3f %8d %8.3f %8.3f %8.3f %8.3f" $port [llength $arrivals] \
    [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sync_arrival \
    [expr {$sync_arrival - [mean $arrivals]}] $released [worst_slack $recovery] \
    [worst_slack [release_paths $sync_cells max func_fast]] [worst_slack [release_paths $sync_cells min func]] \
    [worst_slack [release_paths $sync_cells min func_fast]]]
  puts "     synchronizer flop [get_full_name $releasing]"
}

# Delay cells on the RMII inputs

# Cells from the pad cell's output to the register on a path, each as pin, name, master and delay
proc input_cells {end} {
  set points [get_property $end points]
  set first [pad_index $points]
  set cells {}
  for {set index [expr {$first + 2}]} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set instance [$pin instance]
    lappend cells [list $pin [get_full_name $instance] [get_property [get_property $instance liberty_cell] name] \
      [expr {[arrival $points $index] - [arrival $points [expr {$index - 1}]]}]]
  }
  return $cells
}

proc delay_cell {name master} {
  return [expr {[string match hold* $name] || [string match sg13g2_dlygate* $master]}]
}

puts ""
puts [format "%-14s %s" pin "cells behind the pad on the slow functional hold path (delay ns)"]
set delay_cells {}
set port_counts [dict create 1 0 2 0 3 0 4 0]
foreach port {1 2 3 4} {
  foreach signal {rxd[0] rxd[1] crs_dv rx_er} {
    set name port${port}_$signal
    set cells [input_cells [worst_path min func -from [get_ports $name]]]
    set listed {}
    foreach cell $cells {
      lassign $cell pin instance master delay
      lappend listed [format "%s %s %.3f" $instance $master $delay]
      if {[delay_cell $instance $master]} {
        lappend delay_cells [list $name $pin $instance $master]
        dict incr port_counts $port
      }
    }
    puts [format "%-14s %s" $name [expr {[llength $listed] ? [join $listed {, }] : {none}}]]
  }
}
puts "delay cells per port: [join [lmap {port count} $port_counts {format "port%d %d" $port $count}] {, }]"

# Worst hold path through each delay cell over every mode and corner, and its slack without the
# cell's own delay on that path
puts ""
puts [format "%-14s %-10s %-22s %-8s %-5s %8s %8s %8s" pin cell master mode corner slack_ns cell_ns without]
foreach entry $delay_cells {
  lassign $entry name pin instance master
  set worst {}
  foreach mode $modes {
    foreach corner {slow typ fast} {
      set scene [expr {$corner eq "slow" ? $mode : "${mode}_$corner"}]
      set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
      if {[llength $ends] > 0 && ($worst eq "" || [get_property [lindex $ends 0] slack] < [lindex $worst 0])} {
        set worst [list [get_property [lindex $ends 0] slack] $mode $corner [lindex $ends 0]]
      }
    }
  }
  if {$worst eq ""} {
    error "no hold path through $instance"
  }
  lassign $worst slack mode corner end
  set own {}
  foreach cell [input_cells $end] {
    if {[lindex $cell 1] eq $instance} {
      set own [lindex $cell 3]
    }
  }
  if {$own eq ""} {
    error "$instance is not on its own worst hold path"
  }
  puts [format "%-14s %-10s %-22s %-8s %-5s %8.3f %8.3f %8.3f" $name $instance $master $mode $corner $slack $own \
    [expr {$slack - $own}]]
}
