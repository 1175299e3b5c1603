# Picture of the chip, drawn from a DEF: the placed one unless PICTURE_DEF names another

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set def_file $::env(PNR_DIR)/morioka_irt.placed.def
set picture $::env(PNR_DIR)/morioka_irt.placed.png
set width 2400
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
  set picture $::env(PICTURE)
  set width $::env(PICTURE_WIDTH)
}
read_def $def_file
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
