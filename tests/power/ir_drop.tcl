# Static IR drop of the core rails in one mode, fed at the core supply pads alone
#
# The environment is power.tcl's, and IR_FOLDER takes the source, voltage, current and shape files.

source [file join [file dirname [info script]] power.tcl]

set core_volts 1.2
set_pdnsim_net_voltage -net VDD -voltage $core_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# pads, without the ring's fillers and corners
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
    lappend pad_cells $inst
  }
}

proc touches {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc box_um {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
}

# The core supply pads are found by their cell, not by the net of their bond pad, so that a bond
# pad left off its rail still gets its source and shows up as a pad that carries no current.
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set rails {VDD VSS}
foreach rail $rails {
  if {[$block findNet $rail] eq "NULL"} {
    error "the layout has no net $rail"
  }
  set supply($rail) {}
}
foreach pad $pad_cells {
  set master [[$pad getMaster] getName]
  if {![dict exists $supply_pins $master]} {
    continue
  }
  set net [[$pad findITerm [dict get $supply_pins $master]] getNet]
  if {$net eq "NULL" || [$net getName] ni $rails} {
    error "[$pad getName]: its [dict get $supply_pins $master] pin is on no core rail"
  }
  set bonds {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER" && [touches [$inst getBBox] [$pad getBBox]]} {
      lappend bonds $inst
    }
  }
  if {[llength $bonds] != 1} {
    error "[$pad getName]: [llength $bonds] bond pads instead of one"
  }
  set bond_net [[[lindex $bonds 0] findITerm pad] getNet]
  set bond_net [expr {$bond_net eq "NULL" ? "none" : [$bond_net getName]}]
  lappend supply([$net getName]) [list $pad [lindex $bonds 0] $bond_net]
}
foreach rail $rails {
  if {[llength $supply($rail)] == 0} {
    error "$rail has no core supply pad"
  }
  puts "$rail fed at [llength $supply($rail)] pads: [lmap entry $supply($rail) {[lindex $entry 0] getName}]"
  foreach entry $supply($rail) {
    lassign $entry pad bond bond_net
    if {$bond_net ne $rail} {
      puts "WARNING: bond pad [$bond getName] of [$pad getName] is on $bond_net, not on $rail"
    }
  }
}

# The core's current leaves out the pads' own, so their pins are set idle and only their leakage
# of a few nanowatts stays. The pads themselves stay on the rails, because the pad ring's own rails
# also carry current between the supply pads and the straps of their neighbours.
set_power_activity -pins [get_pins -of_objects [get_cells [lmap pad $pad_cells {$pad getName}]]] -density 0 -duty 0

# die, core, SRAMs, supply pads and the rings, for the current sums and the pictures
set folder $::env(IR_FOLDER)
set out [open [file join $folder $::env(POWER_MODE).shapes.csv] w]
puts $out "kind,name,net,layer,xlo,ylo,xhi,yhi"
puts $out [join [list die die {} {} {*}[box_um [$block getDieArea]]] ,]
puts $out [join [list core core {} {} {*}[box_um [$block getCoreArea]]] ,]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [join [list macro [$inst getName] {} {} {*}[box_um [$inst getBBox]]] ,]
  }
}
foreach rail $rails {
  foreach entry $supply($rail) {
    lassign $entry pad bond
    puts $out [join [list pad [$pad getName] $rail {} {*}[box_um [$pad getBBox]]] ,]
    puts $out [join [list bond [$bond getName] $rail TopMetal2 {*}[box_um [$bond getBBox]]] ,]
  }
  foreach swire [[$block findNet $rail] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "RING"} {
        puts $out [join [list ring ring $rail [[$sbox getTechLayer] getName] {*}[box_um $sbox]] ,]
      }
    }
  }
}
close $out

# each bond pad as a source the size of its pad
foreach rail $rails {
  set volts [expr {$rail eq "VDD" ? $core_volts : 0.0}]
  set stem [file join $folder $::env(POWER_MODE)_$rail]
  set out [open $stem.vsrc w]
  foreach entry $supply($rail) {
    set box [[lindex $entry 1] getBBox]
    puts $out [format "%.3f,%.3f,%.3f,%.2f" [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] [expr {double([$box getDX]) / $dbu}] $volts]
  }
  close $out

  tee -variable report [list analyze_power_grid -net $rail -vsrc $stem.vsrc \
    -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv]
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> watts]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]} {
    error "no IR report for $rail"
  }
  puts [format "IR %s %s drop_mv %.3f power_mw %.3f" $::env(POWER_MODE) $rail [expr {$drop * 1000}] [expr {$watts * 1000}]]
}
