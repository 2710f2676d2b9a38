source flow/common/session.tcl
source flow/common/hold.tcl
source flow/common/eco_route.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1

# ECO on the routed tile: hold at the cluster inputs
# The constraints hold the cluster inputs longer than the specification asks
# (cluster_min in the tile's constraints), and this stage mends the hold that
# the longer hold leaves short on the routed database, with hold cells at the
# pins that need them. Only the changed nets are routed again.
open_stage $build/5_4_skew.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
# A hold cell's delay at the slow corner grows with the slew at its input:
# behind an AND2x2 with twelve loads (116 ps of slew) a BUFx2 took 70 ps
# against the 35 ps of the hold cell table, and two such cells in a row left
# core_req_valid[5] at -16.9 ps once routed (tile-r10i, first attempt, with
# the common guard of 10 ps and a margin of 1 ps, which left -2.9 ps of hold).
set eco_hold_margin 3.0
set eco_hold_guard 40

eco_rename_nets
eco_read_parasitics $build/5_5_hold_in.spef
report_worst_slack -max
report_worst_slack -min

eco_snapshot
remove_fillers
global_route -start_incremental
repair_hold $eco_hold_margin $eco_hold_guard
report_worst_slack -max
report_worst_slack -min
eco_legalize
lassign [eco_unroute_changed] changed rerouted
puts "hold eco: $changed cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental

# The route is the skew stage's: one pass of the router, which routes the
# changed nets, and antenna repair. The router's later passes rip up whole
# regions over the markers that it reads on a routed database (see
# skew_eco.tcl): two such passes left 1,001 violations and 51 shorts among
# 853 hold cells (tile-r10i), and a single step that rips up every net
# (drt::step_dr with ripup mode 1) stood at 46,011 violations at 90% of the
# tile after 33 minutes, with 2 cells changed (tile-r10j, stopped).
set eco_route_iterations 1
eco_detailed_route $build/reports/5_5_hold_drc.rpt $eco_route_iterations
puts "hold eco: [detailed_route_num_drvs] violations after the route"
check_antennas -report_file $build/reports/5_5_antennas.txt
write_db $build/5_5_hold_routed.odb

set eco_fill_cells $fill_cells
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend eco_fill_cells ${cell}_ASAP7_75t_SL
}
filler_placement $eco_fill_cells
check_placement -verbose
global_connect
write_stage $build/5_5_hold.odb
