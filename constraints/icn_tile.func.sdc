# units: ps and fF

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan shift is timed in the shift mode, so the enable is held low here
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core and bank ports
set cluster_inputs [get_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb* core_req_tag* bank_rsp_rdata*}]
set cluster_outputs [get_ports {core_req_ready* core_rsp_valid* core_rsp_rdata* core_rsp_tag* bank_req_*}]
# The clusters' inputs may change at the mean arrival (the specification's
# -min of 0), but at the top the 5% clock variation on the top's reference
# register and on this tile's pin takes part of the hold at every cluster
# input at the fast corner: 44 ps after top-r4's tree, and with the inputs
# held 50 ps longer, 2,124 inputs still missed hold by up to 10.9 ps on
# top-r13's global route. The tile holds its cluster inputs 70 ps longer to
# leave that to the top.
set cluster_min -70
set_input_delay {*}$outside -max 380 $cluster_inputs
set_input_delay {*}$outside -min $cluster_min $cluster_inputs
set_output_delay {*}$outside -max 380 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# link ports
# Links run register to register across the top's spine. The longest spans six
# tile pitches, planned at about 1.4 mm, which needs about 574 ps of repeated M6
# wire, 603 ps with the late derate. Of the 915 ps left after the setup
# uncertainty, each tile keeps 140 ps (clock to pin in the sender, pin to
# register setup in the receiver), so the spine gets 635 ps and 32 ps remain
# for skew between tiles.
set link_budget 140
set link_delay [expr {943 - 28 - $link_budget}]
# A link's earliest change reaches this tile's pin no sooner than 50 ps after
# the mean arrival: the sender holds its pin until the mean arrival (its output
# -min 0), and the top keeps every link at 50 ps or more from pin to pin at
# each corner, which its sign-off checks as hold at this pin against the
# tile's timing view. With 0 here the window would be empty: the clock's 5%
# variation on about 330 ps of insertion counts on both the reference and the
# capture register, and with the skew between them takes about 54 ps from the
# setup side and as much from the hold side (tile-r2 after global route:
# -21 ps of setup and -45 ps of hold on the same link inputs).
set link_min 50
set link_inputs [get_ports {long_in_req* long_out_ret* short_in_req*}]
set link_outputs [get_ports {long_out_req* long_in_ret* short_out_req* short_in_ret*}]
set_input_delay {*}$outside -max $link_delay $link_inputs
set_input_delay {*}$outside -min $link_min $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# short return link
# The top bit of each of the four short return words is the nack, which passes
# a 4:1 mux and an OR here before its register. A short link spans one tile
# pitch (about 260 um, under 160 ps of wire), so the nack gets 400 ps inside
# the tile and its wire keeps 375 ps after the sender's 140 ps.
set nack_budget 400
set return_width [expr {[llength [get_ports short_out_ret*]] / 4}]
set return_bits {}
set nack_bits {}
for {set bit 0} {$bit < 4 * $return_width} {incr bit} {
  if {$bit % $return_width == $return_width - 1} {
    lappend nack_bits [format {short_out_ret[%d]} $bit]
  } else {
    lappend return_bits [format {short_out_ret[%d]} $bit]
  }
}
set_input_delay {*}$outside -max $link_delay [get_ports $return_bits]
set_input_delay {*}$outside -min $link_min [get_ports $return_bits]
set_input_delay {*}$outside -max [expr {943 - 28 - $nack_budget}] [get_ports $nack_bits]
set_input_delay {*}$outside -min $link_min [get_ports $nack_bits]

# configuration, status, reset and scan
set control_inputs [get_ports {rst_n tile_id* arb_enable* hold scan_en scan_in*}]
set control_outputs [get_ports {idle nack_count* scan_out*}]
set_input_delay {*}$outside -max [expr {943 / 2.0}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max [expr {943 / 2.0}] $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# tile index
# The index pins are tied at the top and tile_id_q loads them at every edge, so
# it takes its value at the first edge of reset and never changes afterwards.
# Its paths through the stage-2 route compare, with its fanout, missed setup
# by 46.2 ps (tile-r5), and get two cycles. The tile's RTL asserts, at every
# edge out of reset, that the register equals its pins, and the bench runs it
# on all eight tiles.
set_multicycle_path -setup 2 -from [get_cells {tile_id_q*}]
set_multicycle_path -hold 1 -from [get_cells {tile_id_q*}]
