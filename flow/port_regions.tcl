# Port regions at the ends of the middle band
#
# Each port's logic is placed by its pads: ports 1 and 2 at the west end of the band, ports 3 and
# 4 at the east end, the odd port north of the even one as their pads are. Left to itself the
# placer pulled ports 1 and 2 to the north centre, 1.9 to 2.2 mm from their RMII pads. The engine,
# lookup, schedule, crossbar and the rest keep the middle of the band.
#
# Registers carry their port in their names, and the RMII reset synchronizer of a port joins it.
# Synthesis leaves the gates between registers unnamed, so each takes, in rounds outward, the unit
# that most of its neighbours over nets of up to 40 pins have, as the unit picture does. A region
# holds its port's cell area at the band's density, after scan and repair have added their share.

set region_fanout 40

# The middle band: between the SRAM strips of the two halves, clear of their halos
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_centre_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set halo_dbu [ord::microns_to_dbu $macro_halo]
set band_bottom [expr {$band_bottom + $halo_dbu}]
set band_top [expr {$band_top - $halo_dbu}]
set band_middle [expr {$band_bottom + (($band_top - $band_bottom) / 2 / $row_dbu) * $row_dbu}]

# Units of the cells
array unset unit_of
set floating {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_core\.ports\\?\[(\d)\\?\]\.} $name -> index]} {
    set unit_of($name) [expr {$index + 1}]
  } elseif {[regexp {^u_core\.u_reset_rmii(\d)\.} $name -> number]} {
    set unit_of($name) $number
  } elseif {[regexp {^_\d+_$} $name]} {
    lappend floating $inst
  } else {
    set unit_of($name) other
  }
}

set rounds 0
while {1} {
  set decided {}
  foreach inst $floating {
    set name [$inst getName]
    if {[info exists unit_of($name)]} {
      continue
    }
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set members [$net getITerms]
      if {[llength $members] > $region_fanout} {
        continue
      }
      foreach member $members {
        set member_name [[$member getInst] getName]
        if {$member_name ne $name && [info exists unit_of($member_name)]} {
          incr votes($unit_of($member_name))
        }
      }
    }
    set choice ""
    set choice_votes 0
    foreach unit [lsort [array names votes]] {
      if {$votes($unit) > $choice_votes} {
        set choice $unit
        set choice_votes $votes($unit)
      }
    }
    if {$choice ne ""} {
      lappend decided $name $choice
    }
  }
  if {[llength $decided] == 0} {
    break
  }
  array set unit_of $decided
  incr rounds
}

# Regions: west end for ports 1 and 2, east end for 3 and 4, the odd port in the north half
set port_cells [dict create 1 {} 2 {} 3 {} 4 {}]
set port_area [dict create 1 0.0 2 0.0 3 0.0 4 0.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists unit_of($name)] || $unit_of($name) eq "other"} {
    continue
  }
  set port $unit_of($name)
  set master [$inst getMaster]
  dict lappend port_cells $port $inst
  dict set port_area $port [expr {[dict get $port_area $port] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set half_height [ord::dbu_to_microns [expr {$band_top - $band_middle}]]
foreach port {1 2 3 4} {
  set area [expr {[dict get $port_area $port] * $port_area_growth / $port_region_density}]
  set width [expr {ceil($area / $half_height / $site_width) * $site_width}]
  set width_dbu [ord::microns_to_dbu $width]
  if {$port <= 2} {
    set lx [$core xMin]
    set ux [expr {$lx + $width_dbu}]
  } else {
    set ux [$core xMax]
    set lx [expr {$ux - $width_dbu}]
  }
  if {$port % 2} {
    set ly $band_middle
    set uy $band_top
  } else {
    set ly $band_bottom
    set uy $band_middle
  }
  set region [odb::dbRegion_create $block port$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region port$port]
  foreach inst [dict get $port_cells $port] {
    $group addInst $inst
  }
  puts [format "port %d: %d cells, %.0f um2, region %.1f x %.1f um at %.1f %.1f" $port \
    [llength [dict get $port_cells $port]] [dict get $port_area $port] $width $half_height \
    [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]]
}
puts "[llength $floating] unnamed cells, units found in $rounds rounds"
