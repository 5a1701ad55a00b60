# picture of a placed or routed level: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_PNG, LAYOUT_RESOLUTION
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(LAYOUT_LEFS) $::env(LAYOUT_DEF)

# cells and macros only, the power grid hides them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
