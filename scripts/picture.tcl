# =============================================================================
# picture.tcl : layout picture from a DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 2.0 $::env(PICTURE_FILE)
