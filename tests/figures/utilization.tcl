# Utilization as the specification counts it: functional standard cells and SRAMs over the core

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Spare cells and their tie cells carry no function until an ECO uses them, so they are counted
# apart.
set cells 0.0
set srams_um2 0.0
set count 0
set spares_um2 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set srams_um2 [expr {$srams_um2 + [area_um2 $master]}]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    set spares_um2 [expr {$spares_um2 + [area_um2 $master]}]
    incr spares
  } elseif {[functional_cell $master]} {
    set cells [expr {$cells + [area_um2 $master]}]
    incr count
  }
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0 || $count == 0} {
  error "the layout has no core area or no cells"
}

puts [format "%d cells %.0f um2, SRAMs %.0f um2, core %.0f um2" $count $cells $srams_um2 $core_um2]
puts [format "spare cells %d, %.0f um2, %.3f%% of the cell area" $spares $spares_um2 [expr {100.0 * $spares_um2 / $cells}]]
puts [format "FIGURE spare_cells %d" $spares]
puts [format "FIGURE spare_area_um2 %.1f" $spares_um2]
figure utilization_pct [expr {100.0 * ($cells + $srams_um2) / $core_um2}] 56
