# the kit's technology and cell abstracts, the macros' LEFs, then a level's DEF
proc read_layout {lefs def} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}
