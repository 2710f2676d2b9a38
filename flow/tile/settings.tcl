set build build/icn_tile
if {[info exists ::env(TILE_BUILD)]} {
  set build $::env(TILE_BUILD)
}
set sdc constraints/icn_tile.func.sdc

# floorplan
set utilization 0.52
set aspect_ratio 5.0
set core_margin_x 0.54
set core_margin_y 1.08
# taps 25 um apart keep every cell within the kit's 30 um of a tap
set tap_distance 25

# pins
set pin_layer M5
set pin_size {0.024 0.192}
set corner_keepout 1.0

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8}

# placement
set placement_density 0.62
set channel_rows 10

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
