# Pad ring: pads in the planned order on each side, corners, fillers and bond pads

# Supplies of the pad cells, joined along the ring by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The platform's pad views have no corner site, so both sites are made here.
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# A signal pad is found by the port that it drives or reads, a supply pad by its cell.
# Side names in a supply pad's instance name are honoured, otherwise they are dealt in name order.
set supply_masters {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
set supply_pads [dict create]
foreach {kind master} $supply_masters {
  dict set supply_pads $kind {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind supply_master} $supply_masters {
    if {$master eq $supply_master} {
      dict lappend supply_pads $kind [$inst getName]
    }
  }
}
foreach kind [dict keys $supply_pads] {
  dict set supply_pads $kind [lsort [dict get $supply_pads $kind]]
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port for the pad ring"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [$inst getName]
    }
  }
  error "port $port reaches no pad"
}

proc take_supply_pad {kind side} {
  global supply_pads
  set names [dict get $supply_pads $kind]
  if {[llength $names] == 0} {
    error "the netlist has too few $kind pads for the pad ring"
  }
  set index [lsearch -regexp $names "(?i)$side"]
  if {$index < 0} {
    set index 0
  }
  dict set supply_pads $kind [lreplace $names $index $index]
  return [lindex $names $index]
}

foreach side {north east south west} {
  set pads {}
  foreach entry [set pads_$side] {
    if {[string index $entry 0] eq "@"} {
      lappend pads [take_supply_pad [string range $entry 1 end] $side]
    } else {
      lappend pads [pad_of_port $block $entry]
    }
  }
  place_pads -row IO_[string toupper $side] -mode uniform $pads
}
foreach kind [dict keys $supply_pads] {
  if {[llength [dict get $supply_pads $kind]] > 0} {
    error "$kind pads left without a place: [dict get $supply_pads $kind]"
  }
}

place_corners sg13g2_Corner
foreach side {north east south west} {
  place_io_fill -row IO_[string toupper $side] \
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment

# Bond pads sit outside the pad cells, between them and the seal ring.
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_depth}]] $io_pads
remove_io_rows
