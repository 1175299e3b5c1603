# Picture of the placed chip, drawn from its DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PNR_DIR)/morioka_irt.placed.def
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/morioka_irt.placed.png
