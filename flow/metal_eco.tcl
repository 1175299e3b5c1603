# Release 2.1: sync_out of ten core cycles, on spare cells of release 2.0's routed chip
#
# Every cell keeps its master and its place. The new flop and its gates are spares of the group
# nearest to the sync_out register, their inputs leave the group's tie nets, and two pins of the
# sync logic move to the new count-done net. Only the nets whose pins change lose their wires.
# They are routed alone, on Metal1 to Metal3, while every other net is held as fixed wiring.

source [file join [file dirname [info script]] setup.tcl]
set start_def $::env(ECO_START_DEF)
set eco_dir $::env(ECO_PNR_DIR)

foreach lef $lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The register's data input net, and the cell that drives it
proc data_driver {register} {
  set net [[[find_inst $register] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "nothing drives $register/D"
}

set schedule u_core.u_schedule
set sync_out_register "$schedule.sync_out\$_DFFE_PP0P_"
set count_registers {}
foreach bit {0 1 2} {
  lappend count_registers "$schedule.sync_remaining\[$bit\]\$_DFFE_PP0P_"
}

# Existing nets that the new logic reads
# The count bits come from their registers' outputs and the inverse of bit 2 from its inverter,
# since the gates that decode a zero count are single-strength and would drive 390 um of wire
# with a transition of about 1 ns. The wrap is taken from the branch of its buffer tree nearest
# to the group.
set count_0 [[[find_inst [lindex $count_registers 0]] findITerm Q] getNet]
set count_1 [[[find_inst [lindex $count_registers 1]] findITerm Q] getNet]
set count_2 [[[find_inst [lindex $count_registers 2]] findITerm Q] getNet]
set count_2_inverse NULL
foreach iterm [$count_2 getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
    set count_2_inverse [[$inst findITerm Y] getNet]
  }
}
if {$count_2_inverse eq "NULL"} {
  error "no inverter on [$count_2 getName]"
}
set wrap [find_net net6221]
set clock_leaf [find_net clknet_leaf_405__000992_]
set core_reset [find_net net9436]

# The two gates that load the count and the sync output read the zero count on A2.
set done_loads [list [data_driver $sync_out_register] [data_driver [lindex $count_registers 0]]]
foreach gate $done_loads {
  if {[[$gate getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "[$gate getName] is not the o21ai that loads the count"
  }
}
set zero_count [[[lindex $done_loads 0] findITerm A2] getNet]

# Spares of group 12, 265 to 300 um from the sync_out register. Their tie nets stay on Metal1 to
# Metal3: the group's tie net of the muxes and buffers also runs on Metal4, so those are not used.
set spare_flop [find_inst spare_12_21_dfrbp_1]
set spare_low [find_inst spare_12_10_nor2_2]
set spare_nonzero [find_inst spare_12_04_nand2_1]
set spare_next_inverse [find_inst spare_12_13_a21oi_1]
set spare_next [find_inst spare_12_00_inv_1]
set spare_zero [find_inst spare_12_01_inv_1]
set spare_done_inverse [find_inst spare_12_05_nand2_1]
set spare_done [find_inst spare_12_03_inv_4]
set spares [list $spare_flop $spare_low $spare_nonzero $spare_next_inverse $spare_next $spare_zero $spare_done_inverse \
  $spare_done]

# New nets
foreach name {sync_extend sync_extend_n sync_extend_next sync_extend_next_n sync_count_low sync_count_nonzero
              sync_count_zero sync_done_n sync_done} {
  if {[$block findNet $schedule.$name] ne "NULL"} {
    error "net $schedule.$name exists already"
  }
  set new($name) [odb::dbNet_create $block $schedule.$name]
}

# Every net whose pins change, before the change
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin [$inst getName]/$pin"
  }
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# sync_extend: set at the wrap, held while the count is not zero
connect $spare_flop CLK $clock_leaf
connect $spare_flop RESET_B $core_reset
connect $spare_flop D $new(sync_extend_next)
connect $spare_flop Q $new(sync_extend)
connect $spare_flop Q_N $new(sync_extend_n)
connect $spare_low A $count_0
connect $spare_low B $count_1
connect $spare_low Y $new(sync_count_low)
connect $spare_nonzero A $new(sync_count_low)
connect $spare_nonzero B $count_2_inverse
connect $spare_nonzero Y $new(sync_count_nonzero)
connect $spare_next_inverse A1 $new(sync_extend)
connect $spare_next_inverse A2 $new(sync_count_nonzero)
connect $spare_next_inverse B1 $wrap
connect $spare_next_inverse Y $new(sync_extend_next_n)
connect $spare_next A $new(sync_extend_next_n)
connect $spare_next Y $new(sync_extend_next)

# The count is done at zero with sync_extend clear; at zero with it set, the count reloads 1.
connect $spare_zero A $new(sync_count_nonzero)
connect $spare_zero Y $new(sync_count_zero)
connect $spare_done_inverse A $new(sync_count_zero)
connect $spare_done_inverse B $new(sync_extend_n)
connect $spare_done_inverse Y $new(sync_done_n)
connect $spare_done A $new(sync_done_n)
connect $spare_done Y $new(sync_done)
foreach gate $done_loads {
  connect $gate A2 $new(sync_done)
}

# Every spare input left unused is still on its tie net.
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

set eco_nets [lsort [dict keys $touched]]
set stream [open $eco_dir/eco_nets.txt w]
foreach name $eco_nets {
  set net [dict get $touched $name]
  set pins [llength [$net getITerms]]
  puts $stream "$name $pins"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $stream
puts "ECO nets: [llength $eco_nets]"
puts "old wiring of [$zero_count getName] goes with its two moved loads"
write_def $eco_dir/10_edit.def

# Held wiring: every other net's wires and vias become fixed shapes of that net, which the router
# neither moves nor reroutes.
set held_nets {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set point [$shape getViaXY]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "held nets: [llength $held_nets]"

# The ECO nets alone, on Metal1 to Metal3
set_routing_layers -signal Metal1-Metal3
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
detailed_route -output_drc $eco_dir/10_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -verbose 0

# Only the ECO nets' wiring is taken from here: the held wiring is dropped, since some of the
# router's patches have odd sizes that special wiring cannot be written with.
foreach net $held_nets {
  odb::dbNet_destroySWires $net
}
write_def $eco_dir/10_route.def
