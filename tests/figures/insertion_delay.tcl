# Core clock insertion delay: clk_core from its pad to every flop clock pin of the core domain
#
# The clock is propagated through the tree at the slow corner.

source [file join [file dirname [info script]] layout.tcl]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty [view $platform/lib/${sram}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
parasitics

set latest 0.0
set earliest Inf
set latest_pin {}
set pins [all_registers -clock clk_core -edge_triggered -clock_pins]
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "[get_full_name $pin] has no clock arrival"
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
}
if {[llength $pins] == 0} {
  error "no flop is clocked by clk_core"
}

puts [format "%d flop clock pins, earliest %.3f ns, latest %.3f ns at %s" [llength $pins] $earliest $latest $latest_pin]
figure core_insertion_ns $latest 3.5
