# I/O timing figures of one Liberty view of the chip, as the integration notes tabulate them

set view $::env(IO_TIMING_VIEW)
read_liberty $view
set cell [get_lib_cells -quiet */morioka_irt]
if {[llength $cell] != 1} {
  error "$view: no cell morioka_irt"
}

# pins of the table, each with its clock
set inputs {}
set outputs {}
foreach port {1 2 3 4} {
  lappend inputs port${port}_rxd\[1\] clk_rmii port${port}_rxd\[0\] clk_rmii \
    port${port}_crs_dv clk_rmii port${port}_rx_er clk_rmii
  lappend outputs port${port}_txd\[1\] clk_rmii port${port}_txd\[0\] clk_rmii port${port}_tx_en clk_rmii
}
lappend inputs ring_in clk_ring ring_frame clk_ring cycle_start_in clk_core
lappend outputs ring_out clk_ring sync_out clk_core
set clocks {clk_core 7.5 clk_rmii 20.0 clk_ring 100.0}
foreach pin [concat [dict keys $clocks] [dict keys $inputs] [dict keys $outputs]] {
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter "name == $pin"]] != 1} {
    error "$view: morioka_irt has no pin $pin"
  }
}

# a top with the chip alone, every pin of the table on a port of its own
set buses [dict create]
foreach pin [concat [dict keys $clocks] [dict keys $inputs] [dict keys $outputs]] {
  regexp {^([^\[]+)} $pin match base
  dict lappend buses $base $pin
}
set ports {}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [expr {[dict exists $outputs [lindex $bits 0]] ? "output" : "input"}]
  set range [expr {[llength $bits] > 1 ? "\[[expr {[llength $bits] - 1}]:0\] " : ""}]
  lappend ports $base
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set netlist_file [file tempfile netlist_path io_top.v]
puts $netlist_file "module io_top ([join $ports {, }]);"
puts $netlist_file [join $declarations \n]
puts $netlist_file "  morioka_irt chip (\n[join $connections ,\n]\n  );"
puts $netlist_file "endmodule"
close $netlist_file
read_verilog $netlist_path
file delete $netlist_path
link_design io_top

# board edges and loads, clocks propagated from their pads
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
source constraints/board.sdc
set_propagated_clock [all_clocks]
dict for {pin clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $pin]
}
dict for {pin clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $pin]
}

# Each output needs its late and its early clock-to-out arc, and each input its setup and hold
# check. The timer would take a late arc for a missing early one without a word.
dict for {pin clock} [dict merge $inputs $outputs] {
  set edges [get_timing_edges -from [get_pins chip/$clock] -to [get_pins chip/$pin]]
  set roles [lsort [lmap edge $edges {$edge role}]]
  if {$roles ne {hold setup} && $roles ne {{Reg Clk to Q} {Reg Clk to Q}}} {
    error "$view: arcs from $clock to $pin are {$roles}"
  }
}

# With zero input delay a setup slack is the period less the setup time, and a hold slack is the
# negative hold time. With zero output delay a path's arrival is the clock-to-out time.
proc worst_path {pin kind edge} {
  set path [find_timing_paths -path_delay $kind -${edge}_through [get_pins chip/$pin] -group_path_count 1]
  if {[llength $path] != 1} {
    error "$::view: no $kind path with a $edge edge at $pin"
  }
  return $path
}
set figures [dict create]
dict for {pin clock} $inputs {
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    lappend setup [expr {[dict get $clocks $clock] - [get_property [worst_path $pin max $edge] slack]}]
    lappend hold [expr {-[get_property [worst_path $pin min $edge] slack]}]
  }
  dict set figures $pin [list [tcl::mathfunc::max {*}$setup] [tcl::mathfunc::max {*}$hold]]
  puts [format "%-16s setup %7.3f  hold %7.3f" $pin {*}[dict get $figures $pin]]
}
dict for {pin clock} $outputs {
  set late {}
  set early {}
  foreach edge {rise fall} {
    lappend late [get_property [worst_path $pin max $edge] arrival]
    lappend early [get_property [worst_path $pin min $edge] arrival]
  }
  dict set figures $pin [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  puts [format "%-16s clock-to-out max %7.3f  min %7.3f" $pin {*}[dict get $figures $pin]]
}

# rows of the table, the RMII pins at the worst of the four ports
set rows {
  "RMII inputs" {^port._(rxd|crs_dv|rx_er)} {setup max hold max}
  "RMII outputs" {^port._(txd|tx_en)} {"clock-to-out max" max "clock-to-out min" min}
  ring_in ^ring_in$ {setup max hold max}
  ring_frame ^ring_frame$ {setup max hold max}
  ring_out ^ring_out$ {"clock-to-out max" max "clock-to-out min" min}
  sync_out ^sync_out$ {"clock-to-out max" max "clock-to-out min" min}
  cycle_start_in ^cycle_start_in$ {setup max hold max}
}
puts "table of [file tail $view]"
foreach {row pattern columns} $rows {
  set pins [lsearch -all -inline -regexp [dict keys $figures] $pattern]
  set index 0
  foreach {figure worst} $columns {
    set values [lmap pin $pins {lindex [dict get $figures $pin] $index}]
    puts [format "  %-16s %-18s %7.3f" $row $figure [tcl::mathfunc::$worst {*}$values]]
    incr index
  }
}
