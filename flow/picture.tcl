# openroad -no_init -exit flow/picture.tcl, with PICTURE_DEF, PICTURE_LEFS, PICTURE_FILE and
# PICTURE_RESOLUTION (um a pixel) set; the display controls need the GUI, so the defaults stand
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
