# Floorplan: die and core, rows, pad ring, SRAM strips and keep-outs

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints
check_endpoints
set_dont_use $dont_use
source $platform/setRC.tcl

# Die and core
# Each side of the core is followed by 70 um for the core ring, the 180 um pad cells, 70 um bond
# pads and 70 um to the seal ring, so the die is the core plus about 786 um: 2616 um for a 1830 um
# core and 2486 um for a 1700 um core. The core corner sits on a multiple of both the site width
# (0.48) and the horizontal track pitch (0.42), so that cell pins fall on the routing tracks.
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $row_site] ne "NULL"} {
    set site [$lib findSite $row_site]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {floor($core_size / $site_width) * $site_width}]
set core_height [expr {floor($core_size / $row_height) * $row_height}]
set pad_offset [expr {$sealring_space + $bondpad_depth}]
set pad_depth [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight]]
set grid_step 3.36
set margin [expr {ceil(($pad_offset + $pad_depth + $core_to_pads) / $grid_step) * $grid_step}]
set die_size [expr {ceil(2 * $margin + max($core_width, $core_height))}]
initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
# The lower metals take their tracks on the cells' grid, not on the LEF's pitches, so that pins
# lie on tracks in both directions. That makes routing about three times as fast.
foreach layer {TopMetal1 TopMetal2} {
  make_tracks $layer
}
foreach layer $grid_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
set_routing_layers -signal $signal_layers

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/port_regions.tcl

# Keep-outs
# The kit has no tap or end cap cells, so the rows are only cut around the SRAMs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach passage $passages {
  create_blockage -region $passage -max_density $passage_density
}

puts [format "die %.2f um, core %.2f x %.2f um at %.2f um" $die_size $core_width $core_height $margin]
report_design_area
write_db $out_dir/1_floorplan.odb
