# Wire, delay and slack between each RMII pad and its register, routed, in functional mode

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $out_dir/9_eco.odb {slow fast}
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
