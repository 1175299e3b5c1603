# Scan chains, stitched by location after the first global placement
#
# Chains 2g and 2g+1 hold the flops of group g, split at the group's median x, so the even chain
# takes the west half and the odd chain the east half, as their pads on the south side do. Within
# a chain the flops of one domain follow each other, and a lockup latch on the leaving domain's
# clock sits at each change of domain. The domain with the flop nearest the scan-out pad comes
# last and the others first, so that the chain can end next to its pad. Sourced by place.tcl.

set db [ord::get_db]
set block [ord::get_db_block]
set bin_size [ord::microns_to_dbu 40]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order over a grid of bins, starting from a point.
proc nearest_order {insts start} {
  global bin_size
  set bins [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend bins "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [list $inst $x $y]
  }
  set order {}
  lassign $start x y
  set left [llength $insts]
  while {$left > 0} {
    set best {}
    set best_distance Inf
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    for {set radius 0} {($radius - 1) * $bin_size <= $best_distance} {incr radius} {
      for {set i [expr {$bx - $radius}]} {$i <= $bx + $radius} {incr i} {
        for {set j [expr {$by - $radius}]} {$j <= $by + $radius} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $radius || ![dict exists $bins "$i $j"]} {
            continue
          }
          foreach entry [dict get $bins "$i $j"] {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list "$i $j" $entry]
            }
          }
        }
      }
    }
    lassign $best key entry
    set members [dict get $bins $key]
    dict set bins $key [lreplace $members [lsearch -exact $members $entry] [lsearch -exact $members $entry]]
    lassign $entry inst x y
    lappend order $inst
    incr left -1
  }
  return $order
}

# The nearest few other points of each point, over the same grid of bins
proc neighbours {xs ys count} {
  global bin_size
  set bins [dict create]
  set reach 0
  set indices [lsearch -all $xs *]
  foreach x $xs y $ys index $indices {
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    dict lappend bins "$bx $by" $index
    set reach [expr {max($reach, $bx, $by)}]
  }
  set result {}
  foreach x $xs y $ys index $indices {
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    set found {}
    for {set radius 0} {$radius <= $reach} {incr radius} {
      for {set i [expr {$bx - $radius}]} {$i <= $bx + $radius} {incr i} {
        for {set j [expr {$by - $radius}]} {$j <= $by + $radius} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $radius || ![dict exists $bins "$i $j"]} {
            continue
          }
          foreach other [dict get $bins "$i $j"] {
            if {$other != $index} {
              lappend found [list [expr {abs([lindex $xs $other] - $x) + abs([lindex $ys $other] - $y)}] $other]
            }
          }
        }
      }
      # a point in a farther ring of bins is at least this far
      if {[llength $found] >= $count} {
        set found [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
        if {[lindex $found end 0] <= $radius * $bin_size} {
          break
        }
      }
    }
    lappend result [lmap entry $found {lindex $entry 1}]
  }
  return $result
}

# 2-opt on the path from the scan-in pad through the runs to the scan-out pad. A move reverses a
# stretch that lies within one run, so every domain keeps its place and its run stays whole.
# Nearest-neighbour order leaves stray flops for the end of a run, and this pulls them in.
proc untangle {runs in_point out_point} {
  set xs [list [lindex $in_point 0]]
  set ys [list [lindex $in_point 1]]
  set run_of {-1}
  set cells {{}}
  set index 0
  foreach run $runs {
    foreach inst $run {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
      lappend run_of $index
      lappend cells $inst
    }
    incr index
  }
  lappend xs [lindex $out_point 0]
  lappend ys [lindex $out_point 1]
  lappend run_of -2
  lappend cells {}

  set count [llength $xs]
  set near [neighbours $xs $ys 8]
  set order [lsearch -all $xs *]
  set position $order
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count} {incr a} {
      foreach c [lindex $near $a] {
        set low [expr {min([lindex $position $a], [lindex $position $c])}]
        set high [expr {max([lindex $position $a], [lindex $position $c])}]
        set moved 0
        foreach {first last} [list [expr {$low + 1}] $high $low [expr {$high - 1}]] {
          if {$first >= $last || $first < 1 || $last > $count - 2
              || [lindex $run_of $first] != [lindex $run_of $last]} {
            continue
          }
          set p [lindex $order [expr {$first - 1}]]
          set q [lindex $order $first]
          set r [lindex $order $last]
          set s [lindex $order [expr {$last + 1}]]
          set old [expr {abs([lindex $xs $p] - [lindex $xs $q]) + abs([lindex $ys $p] - [lindex $ys $q])
                         + abs([lindex $xs $r] - [lindex $xs $s]) + abs([lindex $ys $r] - [lindex $ys $s])}]
          set new [expr {abs([lindex $xs $p] - [lindex $xs $r]) + abs([lindex $ys $p] - [lindex $ys $r])
                         + abs([lindex $xs $q] - [lindex $xs $s]) + abs([lindex $ys $q] - [lindex $ys $s])}]
          if {$new < $old} {
            set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
            for {set k $first} {$k <= $last} {incr k} {
              lset position [lindex $order $k] $k
            }
            set moved 1
            set improved 1
            break
          }
        }
        if {$moved} {
          break
        }
      }
    }
  }

  set result {}
  set index 0
  foreach run $runs {
    set stretch {}
    foreach k [lrange $order [expr {$index + 1}] [expr {$index + [llength $run]}]] {
      lappend stretch [lindex $cells $k]
    }
    lappend result $stretch
    incr index [llength $run]
  }
  return $result
}

# The domain with the flop nearest a point, leaving out one domain
proc nearest_domain {by_domain point {skip {}}} {
  set nearest {}
  set nearest_distance Inf
  dict for {domain insts} $by_domain {
    if {$domain eq $skip} {
      continue
    }
    foreach inst $insts {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $domain
      }
    }
  }
  return $nearest
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Flops by group and domain
set masters [scan_masters]
set flops_by_group [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} {
    continue
  }
  set gate [group_gate $inst]
  if {$gate eq "NULL"} {
    error "scan flop [$inst getName] has no group clock"
  }
  dict lappend flops_by_group [gate_group $gate] $inst
  dict set domain_of [$inst getName] [gate_domain $gate]
}

set scan_en [[pad_pin_of_port $block scan_en p2c] getNet]
if {$scan_en eq "NULL"} {
  error "the scan_en pad drives no net"
}
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0

for {set group 0} {$group < $scan_groups} {incr group} {
  if {![dict exists $flops_by_group $group]} {
    error "scan group $group has no flops"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [dict get $flops_by_group $group]]
  set half [expr {[llength $flops] / 2}]
  set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

  for {set part 0} {$part < $chains_per_group} {incr part} {
    set chain [expr {$group * $chains_per_group + $part}]
    set scan_in [pad_pin_of_port $block "scan_in\[$chain\]" p2c]
    set scan_out [pad_pin_of_port $block "scan_out\[$chain\]" c2p]

    # Domains in turn, each from where the last one ended, and last the one nearest the scan-out pad
    set by_domain [dict create]
    foreach inst [lindex $halves $part] {
      dict lappend by_domain [dict get $domain_of [$inst getName]] $inst
    }
    set in_point [centre [$scan_in getInst]]
    set out_point [centre [$scan_out getInst]]
    set last_domain [nearest_domain $by_domain $out_point]
    set point $in_point
    set runs {}
    while {[dict size $by_domain] > 0} {
      set next_domain [nearest_domain $by_domain $point $last_domain]
      if {$next_domain eq {}} {
        set next_domain $last_domain
      }
      # the last domain is walked back from the scan-out pad
      if {$next_domain eq $last_domain} {
        set run [lreverse [nearest_order [dict get $by_domain $next_domain] $out_point]]
      } else {
        set run [nearest_order [dict get $by_domain $next_domain] $point]
      }
      lappend runs $run
      set point [centre [lindex $run end]]
      dict unset by_domain $next_domain
    }
    set runs [untangle $runs $in_point $out_point]

    # A domain's run must not end on a synchronizer's first stage, since that flop would then
    # drive a lockup latch or the scan-out pad: its last other flop moves to the end instead.
    set order {}
    foreach run $runs {
      if {[first_stage [lindex $run end] $domain_of]} {
        for {set k [expr {[llength $run] - 2}]} {$k >= 0} {incr k -1} {
          set inst [lindex $run $k]
          if {![first_stage $inst $domain_of]} {
            set run [linsert [lreplace $run $k $k] end $inst]
            break
          }
        }
      }
      lappend order {*}$run
    }

    # Stitch
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net $block "scan_in_$chain"]
      $scan_in connect $previous_net
    }
    set previous {}
    foreach inst $order {
      if {$previous ne {} && [dict get $domain_of [$inst getName]] ne [dict get $domain_of [$previous getName]]} {
        lassign [centre $previous] x y
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_${lockups}_tie"]
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $block $tie L_HI]
        set previous_net [output_net $block $latch Q]
        incr lockups
      }
      [$inst findITerm SCD] connect $previous_net
      [$inst findITerm SCE] connect $scan_en
      set previous_net [output_net $block $inst Q]
      set previous $inst
    }

    # The scan-out pad leaves its tie cell for the last flop.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $previous_net
    lassign [centre [lindex $order end]] x y
    set reach [ord::dbu_to_microns [expr {abs($x - [lindex $out_point 0]) + abs($y - [lindex $out_point 1])}]]
    puts "chain $chain: group $group, [llength $order] flops, from [[$scan_in getInst] getName] to [[$scan_out getInst] getName],\
      last flop [format %.0f $reach] um from the pad"
  }
}
puts "lockup latches: $lockups"
