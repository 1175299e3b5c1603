# Figures of the routed chip for the run records: timing, area, utilization and clock insertion

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $out_dir/9_eco.odb {slow typ fast}
propagate_clocks
read_spef $out_dir/$design.spef
set block [ord::get_db_block]

# Cell area by kind, fill and pad ring aside, and the spare cells apart
set area [dict create cells 0.0 macros 0.0 hold 0.0 clock 0.0 spares 0.0]
set counts [dict create cells 0 hold 0 clock 0 spares 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* $name]} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    dict set area spares [expr {[dict get $area spares] + $size}]
    dict incr counts spares
    continue
  }
  dict set area cells [expr {[dict get $area cells] + $size}]
  dict incr counts cells
  if {[string match hold* [$inst getName]]} {
    dict set area hold [expr {[dict get $area hold] + $size}]
    dict incr counts hold
  } elseif {[string match clkbuf* [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
    dict set area clock [expr {[dict get $area clock] + $size}]
    dict incr counts clock
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts [format "standard cells %d, %.0f um2" [dict get $counts cells] [dict get $area cells]]
puts [format "hold buffers %d, %.0f um2, %.2f%% of the cell area" [dict get $counts hold] [dict get $area hold] \
  [expr {100.0 * [dict get $area hold] / [dict get $area cells]}]]
puts [format "clock buffers %d, %.0f um2" [dict get $counts clock] [dict get $area clock]]
puts [format "spare cells %d, %.0f um2, %.3f%% of the cell area" [dict get $counts spares] [dict get $area spares] \
  [expr {100.0 * [dict get $area spares] / [dict get $area cells]}]]
puts [format "utilization %.1f%% of a %.3f mm2 core" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}] [expr {$core_area / 1e6}]]

report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
  foreach scene [list $mode ${mode}_typ ${mode}_fast] {
    puts "scene $scene"
    report_check_types -scenes $scene -max_delay -min_delay
  }
}
report_clock_latency -scenes [lindex $modes 0]
