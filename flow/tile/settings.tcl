set build build/icn_tile
if {[info exists ::env(TILE_BUILD)]} {
  set build $::env(TILE_BUILD)
}
set sdc constraints/icn_tile.func.sdc

# floorplan
# The floorplan sizes the core from the scan netlist's cell area. The tree,
# hold buffers and repair then added 9.3 points (tile-r5: 52.0% at the
# floorplan, 61.3% final, against the specification's 52% within 5 points),
# so the floorplan starts lower, for about 56% final with the hold buffers of
# the HB kind.
set utilization 0.48
set aspect_ratio 4.5
set core_margin_x 0.54
set core_margin_y 1.08
# taps 25 um apart keep every cell within the kit's 30 um of a tap
set tap_distance 25

# pins
# Outputs leave through a stronger buffer than the default BUFx2 of RVT, which
# took 44.8 ps into the port's load, and clock to output, the scan flop's
# inverter and that buffer missed the 140 ps budget by up to 12.8 ps
# (tile-r6).
set output_port_buffer BUFx4f_ASAP7_75t_L
set pin_layer M5
set pin_size {0.024 0.192}
set corner_keepout 1.0

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4}

# placement
# The unit regions are filled to 0.60 of their rows, and up to 0.70 of the
# area that taps leave free, so a lower target cannot be met inside them and
# global placement diverges (GPL-0305).
set placement_density 0.75
set channel_rows 10
# the link registers' strip along the top edge is cut into this many stretches
set link_bins 8

# scan chains walk stripes of eight rows
set scan_stripe 2.16
# the gate between a chain's last register and its scan_out
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_in_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_rc_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tile's worst supply drop lay under a BUFx24 of the tree that abutted a
# second large clock buffer on the same rail (tile-r6: 0.511% on VSS against
# 0.5%, 3.58 mV there against 2.25 mV at the 99.9th percentile), so the large
# clock buffers keep some sites free on each side. A tree of BUFx16f and
# BUFx12f instead put the gated registers about 30 ps after the ungated ones
# and cost 14 ps of setup at global route (tile-r7 trial).
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_padded_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_padding_sites 6
# Leaves of 40 sinks within 60 um took 62 to 87 ps at the slow corner, and that
# spread counts against the link budgets (tile-r2); smaller clusters even them.
# At 24 sinks within 40 um, 3 registers still saw 72.2 ps of clock slew at TT
# (tile-r5, against 60 ps).
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_leaf_reach 30.0
# useful skew at clock gates (see clock_balance.tcl): the delay of a BUFx4
# ahead of a gate's clock pin at SS, and the rounds
set clock_skew_delay 35.0
set clock_skew_rounds 2

# timing repair
# Hold inside a tile reads a few picoseconds worse in flat timing of the whole
# block than in the tile alone, so the tile repairs with a margin.
# Setup fell from -4.95 ps at global route to -18.6 ps routed and extracted
# (tile-r6), so repair keeps more margin. Repair of slew and capacitance keeps
# a margin too: one clock-gate enable, driven by a BUFx3 through 40.1 fF of
# routed wire, reached 320.9 ps against 320 (tile-r6).
set setup_margin 12
set slew_margin 15
set cap_margin 10
set hold_margin 8
# setup slack that a pin keeps after the hold cell that it takes on
set hold_guard 10

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set antenna_margin 10
set fill_cells {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
