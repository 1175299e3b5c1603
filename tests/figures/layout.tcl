# Reads the layout named by LAYOUT: a database, or a DEF with the platform's LEF views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc view {platform_file kit_file} {
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $kit_file
}

if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
  error "LAYOUT must name a database or a DEF"
}
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef [view $platform/lef/$sram.lef $kit/sg13g2_sram/lef/$sram.lef]
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells that carry function: fill, decap and tap cells are not counted.
proc functional_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

# Parasitics from SPEF when one is given, else extracted from the wires into EXTRACTED_SPEF, else
# estimated from placement. Timing needs the Liberty views and constraints first.
proc parasitics {} {
  global block platform
  source $platform/setRC.tcl
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } elseif {$routed} {
    # Each run writes its extraction to a file of its own, because runs side by side on one
    # layout would read each other's half-written file.
    if {![info exists ::env(EXTRACTED_SPEF)] || $::env(EXTRACTED_SPEF) eq ""} {
      error "EXTRACTED_SPEF must name the file for this run's extracted parasitics"
    }
    set spef $::env(EXTRACTED_SPEF)

    # The extraction stays in the database until it is written out and read back as SPEF.
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
    return
  }

  # A timed figure without wires would read short. Only the board-side nets may lack parasitics
  # (driven by an input port or by a pad's pad pin), since they end at the bond pad, and the spare
  # cells' outputs, which drive nothing.
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no parasitic annotation report"
  }
  set board_side [regexp -all -line {^\s+(u_pad_\S+/pad|[^/\s]+)\s*$} $report]
  set spare_outputs [regexp -all -line {^\s+spare_\S+/\S+\s*$} $report]

  # A gate whose output a metal change has left without loads drives nothing, like a spare's.
  set unloaded 0
  set missing {}
  foreach {line pin} [regexp -all -inline -line {^\s+([^\s/]+/[^\s/]+)\s*$} $report] {
    if {[string match u_pad_* $pin] || [string match spare_* $pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1
        && [llength [[$iterm getNet] getBTerms]] == 0} {
      incr unloaded
    } else {
      lappend missing $pin
    }
  }
  if {$unannotated > $board_side + $spare_outputs + $unloaded} {
    error "[expr {$unannotated - $board_side - $spare_outputs - $unloaded}] drivers inside the core have no parasitics: [lrange $missing 0 9]"
  }
  puts "parasitics on every core driver ($board_side board-side drivers and $unloaded unloaded outputs without)"
}

# Prints the figure and exits with 1 when it is above its limit, or at it for a strict one.
proc figure {name value limit {strict 0}} {
  puts [format "FIGURE %s %.3f" $name $value]
  if {$value > $limit || ($strict && $value == $limit)} {
    puts [format "FAIL: %s %.3f, limit %s" $name $value $limit]
    exit 1
  }
  puts [format "PASS: %s %.3f, limit %s" $name $value $limit]
}
