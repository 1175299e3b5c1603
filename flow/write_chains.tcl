# Chain description for the tester, read back from the placed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $::env(PNR_DIR)/4_place.odb
set block [ord::get_db_block]
set masters [scan_masters]

set out [open $::env(PNR_DIR)/morioka_irt.chains w]
puts $out "# Scan chains of morioka_irt for the tester, written by flow/write_chains.tcl from the placed database"
puts $out "#"
puts $out "# Each chain line gives the chain, its shift group, its length in flops, its scan-in and scan-out"
puts $out "# ports, and the pad instance and pin that carry each port. The cells follow from scan-in to"
puts $out "# scan-out: bit 0 is the flop that the scan-in pad drives (the first flop that each bit enters),"
puts $out "# a lockup latch takes no shift cycle, and \"inverted\" marks a cell whose data arrives through an"
puts $out "# odd number of inverters. The shift and capture timing of each group is in \"Morioka-IRT"
puts $out "# integration notes\", section \"Scan on the tester\"."
puts $out "#"
puts $out "# chain group length scan_in scan_out scan_in_pad scan_out_pad"
set total 0
for {set chain 0} {$chain < $scan_groups * $chains_per_group} {incr chain} {
  set walk [walk_chain $block $chain]
  set cells [lrange $walk 0 end-1]
  set groups {}
  set flops {}
  foreach entry $cells {
    set cell [lindex $entry 0]
    if {[[$cell getMaster] getName] in $masters} {
      lappend flops $cell
      set group [gate_group [group_gate $cell]]
      if {$group ni $groups} {
        lappend groups $group
      }
    }
  }
  if {[llength $groups] != 1} {
    error "chain $chain spans groups $groups"
  }
  set scan_in [[pad_pin_of_port $block "scan_in\[$chain\]" p2c] getInst]
  set scan_out [[pad_pin_of_port $block "scan_out\[$chain\]" c2p] getInst]
  set pads {}
  foreach {port pad} [list "scan_in\[$chain\]" $scan_in "scan_out\[$chain\]" $scan_out] {
    set pin [$pad findITerm pad]
    if {$pin eq "NULL" || [$pin getNet] ne [[$block findBTerm $port] getNet]} {
      error "pad [$pad getName] does not carry $port on its pin pad"
    }
    lappend pads [$pad getName]/pad
  }
  puts $out "chain $chain $groups [llength $flops] scan_in\[$chain\] scan_out\[$chain\] [join $pads]"
  set bit 0
  set parity 0
  foreach entry $walk {
    lassign $entry cell inversions
    set name [string map {\\ {}} [$cell getName]]
    set parity [expr {($parity + $inversions) % 2}]
    set mark [expr {$parity ? " inverted" : ""}]
    if {[[$cell getMaster] getName] in $masters} {
      puts $out "  $bit $name$mark"
      incr bit
    } elseif {$cell eq $scan_out} {
      puts $out "  out $name$mark"
    } else {
      puts $out "  lockup $name$mark"
    }
  }
  puts "chain $chain: group $groups, [llength $flops] flops, pads [$scan_in getName] and [$scan_out getName]"
  incr total [llength $flops]
}
close $out

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  error "[expr {$scan_flops - $total}] scan flops are on no chain"
}
puts "$total scan flops on [expr {$scan_groups * $chains_per_group}] chains"
