# Spare cells for metal-only changes, sourced by place.tcl after global placement
#
# The groups stand on a grid over the middle band and in a row along each slice channel, the
# stretches of core that no SRAM or its halo covers. Every input is tied low and every output is
# left open. The gates and tie cells are dont_touch, so that repair and buffer removal leave them;
# the flops are not, because a dont_touch flop stops the clock tree builder.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set site [[lindex [$block getRows] 0] getSite]
set row_dbu [$site getHeight]
set site_dbu [$site getWidth]

# Free stretches of the core: y ranges clear of every SRAM and its halo
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covered [list [expr {[$box yMin] - $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set stretches {}
set free_from [$core yMin]
foreach range [lsort -integer -index 0 $covered] {
  lassign $range low high
  if {$low - $free_from >= $row_dbu} {
    lappend stretches [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
if {[$core yMax] - $free_from >= $row_dbu} {
  lappend stretches [list $free_from [$core yMax]]
}

# The tallest stretch is the middle band, the others are the slice channels.
set band [lindex [lsort -integer -decreasing -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
}}} $stretches] 0]
set centres {}
foreach stretch $stretches {
  lassign $stretch low high
  if {$stretch eq $band} {
    lassign $spare_band_grid columns rows
  } else {
    set columns $spare_channel_groups
    set rows 1
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {$low + round(($row + 0.5) * ($high - $low) / $rows)}]
      lappend centres [list $x $y]
    }
  }
}
puts "[llength $stretches] free stretches of the core, [llength $centres] spare groups"

# Rows by their y, for the orientation
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# Each group is laid out in rows about as wide as the group is tall, from its point northwards.
# Detailed placement then moves the cells to the nearest free sites.
set tie_master [master_of $spare_tie_cell]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set masters {}
set group_dbu2 0
foreach {name count} $spare_cells {
  set master [master_of $name]
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
  }
  set group_dbu2 [expr {$group_dbu2 + $count * [$master getWidth] * [$master getHeight]}]
}
set block_width [expr {round(sqrt($group_dbu2))}]

set gates {}
set flops {}
set ties {}
set spare_area 0.0
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set group_name [format "%s%02d" $spare_prefix $group]
  incr group
  set x0 [expr {[$core xMin] + (($centre_x - $block_width / 2 - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set x $x0
  set cells {}
  foreach master $masters {
    set cell [odb::dbInst_create $block $master [format "%s_%02d_%s" $group_name [llength $cells] \
      [string map {sg13g2_ {}} [$master getName]]]]
    lappend cells $cell
  }

  # Inputs tied low, at most a fanout limit's worth to each tie cell
  set inputs {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set group_ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${group_name}_tie[llength $group_ties]"]
    set net [odb::dbNet_create $block "${group_name}_tie[llength $group_ties]_low"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend group_ties $tie
  }

  # Placement row by row
  foreach cell [concat $group_ties $cells] {
    set width [[$cell getMaster] getWidth]
    if {$x + $width > $x0 + $block_width} {
      set x $x0
      incr y $row_dbu
    }
    if {[dict exists $row_orient $y]} {
      $cell setOrient [dict get $row_orient $y]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x $width
    set height [[$cell getMaster] getHeight]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
  }

  foreach cell $cells {
    if {[[$cell getMaster] isSequential]} {
      lappend flops [$cell getName]
    } else {
      lappend gates [$cell getName]
    }
  }
  foreach tie $group_ties {
    lappend ties [$tie getName]
  }
  puts [format "%s: %d cells and %d tie cells at %.1f %.1f um" $group_name [llength $cells] \
    [llength $group_ties] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}

set_dont_touch [get_cells [concat $gates $ties]]
puts [format "spare cells: %d gates, %d flops, %d tie cells, %.1f um2" \
  [llength $gates] [llength $flops] [llength $ties] $spare_area]
