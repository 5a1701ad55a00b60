# floorplan
set die_height 362.16
set core_margin 1.08
set side_margin 7.0
set south_margin 8.0
set lane_channel 8.0
set macro_halo 2.0
set buffer_gap 4.0

# pins
set axi_pin_span 300.0
set east_pin_span {20.0 240.0}

# power grid
set strap_pitch 10.8
set mesh_pitch 21.6

# placement
set place_density 0.65
