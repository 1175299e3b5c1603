# Largest transition on the core's data and clock pins at the slow corner, in the mode that
# SLEW_MODE names, against the core limits of the specification
#
# The board-side nets (the input ports, the pads' pad pins and the bond pads) are left to the
# pads' own limits. A pin that carries a clock of the mode counts as a clock pin.

source [file join [file dirname [info script]] layout.tcl]

set mode $::env(SLEW_MODE)
set data_limit $::env(SLEW_DATA_NS)
set clock_limit $::env(SLEW_CLOCK_NS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty [view $platform/lib/${sram}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
parasitics

proc board_side {name} {
  return [expr {[string match u_pad_*/pad $name] || [string match IO_BOND_* $name]}]
}

set worst(data) 0.0
set worst(clock) 0.0
set where(data) {}
set where(clock) {}
set count(data) 0
set count(clock) 0
set board 0
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[board_side $name]} {
    incr board
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set kind [expr {[llength [get_property $pin clocks]] > 0 ? "clock" : "data"}]
  incr count($kind)
  if {$slew > $worst($kind)} {
    set worst($kind) $slew
    set where($kind) $name
  }
}
if {$count(data) == 0 || $count(clock) == 0} {
  error "no timed data or clock pin in mode $mode"
}

puts [format "%s: %d data pins, worst %.3f ns at %s" $mode $count(data) $worst(data) $where(data)]
puts [format "%s: %d clock pins, worst %.3f ns at %s" $mode $count(clock) $worst(clock) $where(clock)]
puts "$board board-side pins left to the pads' own limits"
set data_ok [expr {$worst(data) <= $data_limit}]
set clock_ok [expr {$worst(clock) <= $clock_limit}]
puts [format "FIGURE core_data_slew_%s_ns %.3f" $mode $worst(data)]
puts [format "FIGURE core_clock_slew_%s_ns %.3f" $mode $worst(clock)]
foreach {kind ok limit} [list data $data_ok $data_limit clock $clock_ok $clock_limit] {
  if {$ok} {
    puts [format "PASS: core %s slew in %s %.3f ns, limit %s" $kind $mode $worst($kind) $limit]
  } else {
    puts [format "FAIL: core %s slew in %s %.3f ns, limit %s" $kind $mode $worst($kind) $limit]
  }
}
if {!($data_ok && $clock_ok)} {
  exit 1
}
