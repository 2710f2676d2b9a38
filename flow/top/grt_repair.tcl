source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
open_top $build/5_1_grt.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build/reports
file mkdir $reports

# repair on the router's parasitics
# The tree stage repairs on placement estimates. After the global route the
# paths other than the links still missed setup on the router's parasitics:
# the configuration pipeline's first stage from tile 7 by up to 68.5 ps and
# tile 7's reset pin by 64.7 ps (top-r11). Here setup is repaired on the
# global route's own layers by swaps of threshold voltage alone, with scan_en
# held low by the constraints, as after the tree. The twins share outline and
# pins, so no pin moves and the route's guides stand as they are
# (-match_cell_footprint still sized 190 cells up: the kit's Liberty names no
# footprints). Repair that moves pins or makes nets needs an incremental
# route, and that stopped with GRT-0183 (heap underflow in the 3D maze route)
# on top-r11, both on a new scan_en net to 22 link-stage registers in a
# six-pitch lane (after repair_design) and on a net whose driver was sized up
# (after sizing, which took setup from -162.0 to -141.2 ps and TNS from
# -30,969 to -8,679 ps, 3,184 of its 3,369 changes swaps of threshold
# voltage). An earlier try in the global route's own session (icn_top9b)
# stopped with GRT-0232 after a first route that had ended with 14 overflows.
# Hold is left as after the tree, and slew and capacitance to the routed
# database.
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -max_passes 100
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
write_stage $build/5_1_repair.odb

# links by span and the whole top after the repair
estimate_parasitics -global_routing
set chains [link_chains]
set channel [open $reports/5_1_repair_links.txt w]
put $channel [format "%-5s %-6s %11s %11s %11s" span wires "mean (ps)" "worst (ps)" "slack (ps)"]
foreach span {6 4 2 1} {
  lassign [link_timing $chains $span] wires mean worst slack
  put $channel [format "%-5d %-6d %11.0f %11.0f %11.1f" $span $wires $mean $worst $slack]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
put $channel [format "setup: WNS %.1f ps, TNS %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
put $channel [format "hold: WNS %.1f ps, TNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $channel
