# Area of the cells that hold repair added, as a share of the functional standard-cell area
#
# The repair names each cell it adds hold*, so the name decides; delay cells that setup repair
# or synthesis placed are not counted.

source [file join [file dirname [info script]] layout.tcl]

set cells 0.0
set hold 0.0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![functional_cell $master]} {
    continue
  }
  set cells [expr {$cells + [area_um2 $master]}]
  if {[string match hold* [$inst getName]]} {
    set hold [expr {$hold + [area_um2 $master]}]
    incr holds
  }
}
if {$cells == 0} {
  error "the layout has no standard cells"
}

puts [format "%d hold cells %.0f um2 of %.0f um2" $holds $hold $cells]
figure hold_buffer_pct [expr {100.0 * $hold / $cells}] 8 1
