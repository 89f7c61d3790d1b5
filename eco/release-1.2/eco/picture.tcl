set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_IN)

# placement only, the ECO's cells in one colour and the registers they feed in another
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name $::env(NEW_CELLS) -highlight 0
foreach pattern $::env(REGISTERS) {
  select -type Inst -name $pattern -highlight 1
}
save_image -area $::env(IMAGE_AREA) -width 1200 $::env(IMAGE_OUT)
