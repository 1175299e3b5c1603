# Power grid: core ring fed by the supply pads, TopMetal straps, Metal5 straps over the SRAMs
#
# Each core supply pad feeds the ring on TopMetal1 and TopMetal2. TopMetal1 straps run north and
# south, TopMetal2 straps east and west, and both reach down to the Metal1 rails. The SRAMs bring
# VDD!, VDDARRAY! and VSS! up as Metal4 stripes, which Metal5 straps cross and join to TopMetal1.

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

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out_dir/3_power_$net.rpt
}

write_db $out_dir/3_power.odb
