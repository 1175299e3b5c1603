# Scan flops: every flop on a group clock becomes the kit's scan flop
#
# This runs ahead of the power grid, since swapping cells once the grid is built has crashed the
# tools. The scan inputs stay open here and are stitched after the first global placement.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage $out_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set swaps [dict create {*}$scan_cells]

set gates {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $group_gate_cell && [regexp $clock_control_pattern [$inst getName]]} {
    lappend gates $inst
  }
  if {[dict exists $swaps $master]} {
    lappend flops $inst
  }
}
if {[llength $gates] != 3 * $scan_groups} {
  error "expected [expr {3 * $scan_groups}] group gates in the clock control, found [llength $gates]"
}
set counts [dict create]
foreach gate $gates {
  set key "[gate_domain $gate] [gate_group $gate]"
  if {[dict exists $counts $key]} {
    error "two group gates serve $key"
  }
  dict set counts $key 0
}

set skipped {}
foreach inst $flops {
  set gate [group_gate $inst]
  if {$gate eq "NULL"} {
    lappend skipped [$inst getName]
    continue
  }
  dict incr counts "[gate_domain $gate] [gate_group $gate]"

  # Same name, same nets, scan master; the scan pins stay open for now.
  set name [$inst getName]
  set master [$db findMaster [dict get $swaps [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
}

puts "scan flops by domain and group:"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-6s %s  %6d" {*}$key [dict get $counts $key]]
}
puts "flops left unscanned on free-running clocks: [llength $skipped]"
foreach name $skipped {
  puts "  $name"
}

write_db $out_dir/2_scan.odb
