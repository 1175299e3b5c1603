# Libraries, settings and checks shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  set core_size $::env(CORE_SIZE)
}

# Options of the tool's own for some steps come from the hook that PNR_HOOKS names.
# Without it the placement's routability estimate is skipped, since it is only a report.
set cts_tool_options {}
set eco_hold_tool_options {}
set eco_setup_tool_options {-skip_pin_swap -skip_gate_cloning}
set groute_setup_tool_options {}
proc report_routability {report_file} {
  close [open $report_file w]
}
proc design_options {} {
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set design morioka_irt
set out_dir $::env(PNR_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# Views as sign-off reads them: the flow platform's, and the kit's where the platform has none.
proc view {platform_file kit_file} {
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $kit_file
}

set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lefs [view $platform/lef/$master.lef $kit/sg13g2_sram/lef/$master.lef]
}

# slow corner
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  set name ${master}_slow_1p08V_125C.lib
  lappend slow_libs [view $platform/lib/$name $kit/sg13g2_sram/lib/$name]
}
foreach lib $slow_libs {
  read_liberty $lib
}

# fast corner, read by the stages from the clock tree on
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  set name ${master}_fast_1p32V_m55C.lib
  lappend fast_libs [view $platform/lib/$name $kit/sg13g2_sram/lib/$name]
}

# typical corner, where sign-off also checks hold
set typ_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  set name ${master}_typ_1p20V_25C.lib
  lappend typ_libs [view $platform/lib/$name $kit/sg13g2_sram/lib/$name]
}

# Repair never picks pads, clock gates, the bus holder or the second-size reset flop.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Each mode has its own constraints and a scene at the slow corner. A constraint must match every
# object that it names, and no endpoint may be left untimed by all modes.
set constraints_dir constraints
if {[info exists ::env(PNR_CONSTRAINTS)] && $::env(PNR_CONSTRAINTS) ne ""} {
  set constraints_dir $::env(PNR_CONSTRAINTS)
}

# Scenes are named after their mode at the slow corner, and MODE_typ and MODE_fast at the others.
proc read_constraints {{corners slow}} {
  global modes constraints_dir slow_libs typ_libs fast_libs
  foreach corner {typ fast} {
    if {$corner in $corners} {
      foreach lib [set ${corner}_libs] {
        read_liberty $lib
      }
    }
  }
  foreach mode $modes {
    tee -variable messages [list read_sdc -mode $mode $constraints_dir/$mode.sdc]
    set misses [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|does nothing|nothing is named).*$} $messages]
    if {[llength $misses] > 0} {
      error "$mode constraints name objects that do not exist:\n[join $misses \n]"
    }
  }
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $slow_libs
    foreach corner {typ fast} {
      if {$corner in $corners} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
      }
    }
  }
  set_scene [lindex $modes 0]
}

proc check_endpoints {} {
  global modes
  set untimed {}
  foreach mode $modes {
    set_mode $mode
    tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
    set pins [dict create]
    foreach line [regexp -all -inline -line {^  \S+$} $report] {
      dict set pins [string trim $line] 1
    }
    if {$mode eq [lindex $modes 0]} {
      set untimed [dict keys $pins]
    } else {
      set kept {}
      foreach pin $untimed {
        if {[dict exists $pins $pin]} {
          lappend kept $pin
        }
      }
      set untimed $kept
    }
  }
  set_scene [lindex $modes 0]
  if {[llength $untimed] > 0} {
    error "endpoints timed in no mode ([llength $untimed]):\n[join $untimed \n]"
  }
}

# Every supply pin of every cell must sit on a supply net.
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
  }
}

proc load_stage {odb {corners slow}} {
  global dont_use platform
  read_db $odb
  design_options
  read_constraints $corners
  set_dont_use $dont_use
  source $platform/setRC.tcl
}

# Behind the tree every clock is timed through its buffers.
proc propagate_clocks {} {
  global modes
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_scene [lindex $modes 0]
}

# Sign-off extracts with the same rules and scales the wire capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, which it states in its SPEF files' C_UNIT. The routed stages read the
# extraction the same way, so that repair on routed wires sees the slack that sign-off will see.
proc read_corner_spefs {spef} {
  global spef_capacitance_scale
  dict for {corner scale} $spef_capacitance_scale {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > [file rootname $spef]_$corner.spef
  }
  read_spef -max [file rootname $spef]_slow.spef
  read_spef -min [file rootname $spef]_fast.spef
}

