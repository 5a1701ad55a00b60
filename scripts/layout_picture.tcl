# picture of a placed or routed level: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_PNG, LAYOUT_RESOLUTION
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros only, the power grid hides them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
