# Scan helpers: clock tracing, chain walking and the scan pads
#
# A flop belongs to the group of the group gate (sg13g2_lgcp_1 in u_core/u_clock_control) that
# drives its clock tree, and to the domain (core, rmii, ring) that feeds that gate. Flops on an
# ungated clock (reset synchronizers, the shift phase counter) have no group and are not scanned.

set clock_control_pattern {(^|[./])u_core[./]u_clock_control[./]}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers, inverters and inner clock gates to a group gate.
proc group_gate_of_net {net} {
  global group_gate_cell clock_control_pattern gate_of_net
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate NULL
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $group_gate_cell && [regexp $clock_control_pattern [$inst getName]]} {
      set gate $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] ne "NULL"} {
      set gate [group_gate_of_net [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set gate [group_gate_of_net [[$inst findITerm A] getNet]]
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

proc group_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return NULL
  }
  return [group_gate_of_net [$clock getNet]]
}

# The group is the last index in the gate's name, the domain the clock mux ahead of it.
proc gate_group {gate} {
  set numbers [regexp -all -inline {\d+} [$gate getName]]
  if {[llength $numbers] == 0} {
    error "group gate [$gate getName] carries no group index in its name"
  }
  return [expr {[lindex $numbers end] % 4}]
}

proc gate_domain {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {[regexp {u_mux_rmii} $name]} {
      return rmii
    }
    if {[regexp {u_mux_ring} $name]} {
      return ring
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return core
}

proc scan_masters {} {
  global scan_cells
  set masters {}
  foreach {plain scan} $scan_cells {
    lappend masters $scan
  }
  return $masters
}

proc pad_pin_of_port {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [$inst findITerm $pin]
    }
  }
  error "port $port reaches no pad"
}

# The cell behind a net, past any buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# A synchronizer's first stage is the meta register of sync_2ff, or any flop that takes its data
# straight from another domain or from a pad.
proc first_stage {inst domain_of} {
  if {[regexp {[./]meta(\\?\[|\$|$)} [$inst getName]]} {
    return 1
  }
  set data [$inst findITerm D]
  if {[$data getNet] eq "NULL"} {
    return 0
  }
  set source [source_of [$data getNet]]
  if {$source eq "NULL" || [string match PAD* [[$source getMaster] getType]]} {
    return 1
  }
  set source_name [$source getName]
  if {[dict exists $domain_of $source_name]} {
    return [expr {[dict get $domain_of $source_name] ne [dict get $domain_of [$inst getName]]}]
  }
  return 0
}

# Pins that a net reaches through buffers and inverters, each with the count of inversions.
proc reached_pins {net {inversions 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set output [$inst findITerm Y]
    } else {
      lappend pins [list $iterm $inversions]
      continue
    }
    if {[$output getNet] ne "NULL"} {
      set step [regexp {^sg13g2_inv} $master]
      lappend pins {*}[reached_pins [$output getNet] [expr {$inversions + $step}]]
    }
  }
  return $pins
}

# Walks a stitched chain from its scan-in pad, returns its cells in order, each with the count
# of inversions ahead of it; the last entry is the scan-out pad.
proc walk_chain {block index} {
  global lockup_cell
  set masters [scan_masters]
  set out [pad_pin_of_port $block "scan_out\[$index\]" c2p]
  set net [[pad_pin_of_port $block "scan_in\[$index\]" p2c] getNet]
  set cells {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index breaks after [llength $cells] cells"
    }
    set next {}
    foreach entry [reached_pins $net] {
      lassign $entry iterm inversions
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && $master in $masters) || ($pin eq "D" && $master eq $lockup_cell) || $iterm eq $out} {
        lappend next [list $inst $inversions]
      }
    }
    if {[llength $next] != 1} {
      error "chain $index forks or breaks after [llength $cells] cells"
    }
    lassign [lindex $next 0] inst inversions
    lappend cells [list $inst $inversions]
    if {$inst eq [$out getInst]} {
      return $cells
    }
    if {[llength $cells] > 100000} {
      error "chain $index does not end"
    }
    set net [[$inst findITerm Q] getNet]
  }
}
