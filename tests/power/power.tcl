# Power of the chip from a simulation's activity, at the typical corner
#
# Arguments come from the environment: POWER_DEF (a placed or routed DEF), POWER_MODE (the mode's
# constraints) and POWER_ACTIVITY (net activity written by saif_activity.py).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# the platform's views where it has them, as the layout reads them
proc view {platform_file kit_file} {
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $kit_file
}

# layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef [view $platform/lef/$sram.lef $kit/sg13g2_sram/lef/$sram.lef]
}

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams {
  read_liberty [view $platform/lib/${sram}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
}

read_def $::env(POWER_DEF)
read_sdc constraints/$::env(POWER_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# activity on every pin of each simulated net
set annotated 0
set missing 0
proc net_activity {name density duty} {
  global annotated missing
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    # bus bits of the top level carry their brackets unescaped
    set net [get_nets -quiet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq ""} {
    incr missing
    return
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr annotated
}
source $::env(POWER_ACTIVITY)
puts "activity of $annotated nets, $missing not in the layout"

report_power -digits 5
