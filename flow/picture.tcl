set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_FILE)
