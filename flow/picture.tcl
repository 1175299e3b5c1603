# Picture of the placed chip, drawn from its DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach size {256x64 256x48 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(PNR_DIR)/morioka_irt.placed.def
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/morioka_irt.placed.png
