# floorplan
set die_width 158.16
set die_height 229.16
set core_margin 1.08
set macro_halo 2.0
set window_gap 3.0
set history_pitch 38.0
set history_offset 12.0
set fifo_x 70.0
set vector_gap 3.0

# pins
set north_pin_span {20.0 138.0}
set video_pin_span {40.0 68.0}

# power grid
set strap_pitch 5.4

# placement
set place_density 0.70
