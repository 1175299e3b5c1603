# Power grid: core ring fed by the supply pads, TopMetal straps, Metal5 straps over the SRAMs
#
# The ring has VSS inside and VDD outside, with its north and south sides on TopMetal2 and its
# east and west sides on TopMetal1. Each core supply pad has straps of its own to its ring.
# TopMetal1 straps run north and south, TopMetal2 straps east and west, and both reach down to the
# Metal1 rails. The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes, which Metal5 straps
# cross and join to TopMetal1.

source [file join [file dirname [info script]] setup.tcl]
load_stage $out_dir/2_scan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pads to the ring
# pdngen joins every pad to the ring by TopMetal2 straps over its rails. On the east and west these
# cross the ring's TopMetal1 sides, but on the north and south they would end on the ring's own
# TopMetal2, and the VSS ones would cross the VDD ring there, so pdngen drops them all. The order of
# the ring's layers changes nothing, because pdngen puts each side on the layer that runs its way.
# The VDD pads get none on any side either, since their vdd pin covers their rail on TopMetal2.
# So each VDD pad is joined to the outer (VDD) ring from that pin, and each north and south VSS pad
# to the inner (VSS) ring from its TopMetal1 rail, which crosses the VDD ring. The east and west VSS
# pads keep the grid's straps from their rail.
set pad_strap_layers {
  sg13g2_IOPadVdd {vdd {north TopMetal2 south TopMetal2 east TopMetal2 west TopMetal2}}
  sg13g2_IOPadVss {vss {north TopMetal1 south TopMetal1}}
}
set core [$block getCoreArea]

# side of the core that a box lies beyond
proc side_of {xlo ylo xhi yhi} {
  global core
  if {$ylo >= [$core yMax]} {
    return north
  } elseif {$yhi <= [$core yMin]} {
    return south
  } elseif {$xlo >= [$core xMax]} {
    return east
  } elseif {$xhi <= [$core xMin]} {
    return west
  }
  return core
}

# Grid shapes that reach out of the core, as {net type layer xlo ylo xhi yhi}
set outer_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox xMin] >= [$core xMin] && [$sbox yMin] >= [$core yMin]
          && [$sbox xMax] <= [$core xMax] && [$sbox yMax] <= [$core yMax]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend outer_shapes [list $net_name VIA [$layer getName] {*}$box]
        }
      } else {
        set layer [[$sbox getTechLayer] getName]
        lappend outer_shapes [list $net_name [$sbox getWireShapeType] $layer {*}$box]
      }
    }
  }
}

# Straps on a layer from a pad's pin to its net's ring, over the pin's length within the pad.
# They keep pad_strap_spacing from the other grid shapes on the layer, except vias and the ring of
# their own net, so that each one gets vias of its own where it crosses the ring.
proc pad_straps {inst pin_name layer} {
  global core outer_shapes pad_strap_widths pad_strap_spacing
  set iterm [$inst findITerm $pin_name]
  set net_name [[$iterm getNet] getName]
  set pad [$inst getBBox]
  set side [side_of [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
  set across [expr {$side in {north south}}]

  set ring {}
  foreach shape $outer_shapes {
    lassign $shape net type shape_layer xlo ylo xhi yhi
    if {$net eq $net_name && $type eq "RING" && [side_of $xlo $ylo $xhi $yhi] eq $side
        && ($xhi - $xlo > $yhi - $ylo) == $across} {
      set ring [list $xlo $ylo $xhi $yhi]
    }
  }

  # the pin's shape on the layer nearest the core
  set pin {}
  foreach shape [$iterm getGeometries] {
    lassign $shape pin_layer rect
    set distance [expr {max([$core xMin] - [$rect xMax], [$rect xMin] - [$core xMax],
                            [$core yMin] - [$rect yMax], [$rect yMin] - [$core yMax])}]
    if {[$pin_layer getName] eq $layer && ($pin eq "" || $distance < $pin_distance)} {
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set pin_distance $distance
    }
  }
  if {$ring eq "" || $pin eq ""} {
    error "[$inst getName]: no $net_name ring on the $side side or no $pin_name pin on $layer"
  }

  # from the pin's outer edge to the ring's inner edge
  lassign $pin pin_xlo pin_ylo pin_xhi pin_yhi
  lassign $ring ring_xlo ring_ylo ring_xhi ring_yhi
  if {$across} {
    set low [expr {max($pin_xlo, [$pad xMin])}]
    set high [expr {min($pin_xhi, [$pad xMax])}]
  } else {
    set low [expr {max($pin_ylo, [$pad yMin])}]
    set high [expr {min($pin_yhi, [$pad yMax])}]
  }
  switch $side {
    north {set reach [list $low $ring_ylo $high $pin_yhi]}
    south {set reach [list $low $pin_ylo $high $ring_yhi]}
    east {set reach [list $ring_xlo $low $pin_xhi $high]}
    west {set reach [list $pin_xlo $low $ring_xhi $high]}
  }
  lassign $reach reach_xlo reach_ylo reach_xhi reach_yhi

  # stretches of the pin's length clear of other shapes
  set gap [ord::microns_to_dbu $pad_strap_spacing]
  set free [list [list $low $high]]
  foreach shape $outer_shapes {
    lassign $shape net type shape_layer xlo ylo xhi yhi
    if {$shape_layer ne $layer || ($net eq $net_name && $type in {RING VIA})
        || $xlo - $gap >= $reach_xhi || $xhi + $gap <= $reach_xlo
        || $ylo - $gap >= $reach_yhi || $yhi + $gap <= $reach_ylo} {
      continue
    }
    if {$across} {
      set blocked [list [expr {$xlo - $gap}] [expr {$xhi + $gap}]]
    } else {
      set blocked [list [expr {$ylo - $gap}] [expr {$yhi + $gap}]]
    }
    set kept {}
    foreach stretch $free {
      lassign $stretch start end
      if {[lindex $blocked 0] > $start} {
        lappend kept [list $start [expr {min($end, [lindex $blocked 0])}]]
      }
      if {[lindex $blocked 1] < $end} {
        lappend kept [list [expr {max($start, [lindex $blocked 1])}] $end]
      }
    }
    set free $kept
  }

  # each stretch split into straps no wider than the widest
  lassign [lmap width $pad_strap_widths {ord::microns_to_dbu $width}] narrowest widest
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
  set widths {}
  foreach stretch $free {
    lassign $stretch start end
    if {$end - $start < $narrowest} {
      continue
    }
    set count [expr {($end - $start + $widest + 2 * $gap - 1) / ($widest + $gap)}]
    set width [expr {($end - $start - ($count - 1) * $gap) / $count / 10 * 10}]
    for {set strap 0} {$strap < $count} {incr strap} {
      set from [expr {$start + $strap * ($width + $gap)}]
      set to [expr {$from + $width}]
      if {$across} {
        odb::dbSBox_create $swire $tech_layer $from $reach_ylo $to $reach_yhi STRIPE
      } else {
        odb::dbSBox_create $swire $tech_layer $reach_xlo $from $reach_xhi $to STRIPE
      }
      lappend widths [format %.2f [ord::dbu_to_microns $width]]
    }
  }
  if {[llength $widths] == 0} {
    error "[$inst getName]: no room for a $net_name strap on $layer"
  }
  puts "[$inst getName] ($side): $net_name straps on $layer, [join $widths {, }] um wide"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_strap_layers $master]} {
    continue
  }
  set box [$inst getBBox]
  set side [side_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [dict get $pad_strap_layers $master] pin_name layers
  if {[dict exists $layers $side]} {
    pad_straps $inst $pin_name [dict get $layers $side]
  }
}

# Vias where the new straps cross the ring, from a second pass over the wires as they stand
# The bond pads and the supply pad cells are taken off VDD and VSS for this pass and put back after
# it. A bond pad's pin covers TopMetal1 and TopMetal2 alike, so the pass would otherwise fill each
# core supply bond pad with TopVia2, which the kit's pad rules (Pad.kR, Pad.gR) advise against under
# the passivation opening. A pad cell joins its own TopMetal1 and TopMetal2 rails with TopVia2
# that its abstract does not show, and the pass's vias on those rails would overlap them (TV2.a,
# TV2.b). The bond pad reaches its pad cell on its own metal, and the pad cell its straps.
set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"
      && ![dict exists $pad_strap_layers [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
      lappend held_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

foreach entry $held_pins {
  lassign $entry iterm net
  $iterm connect $net
}

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out_dir/3_power_$net.rpt
}

write_db $out_dir/3_power.odb
