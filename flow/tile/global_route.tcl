source flow/common/session.tcl
source flow/common/hold.tcl
source flow/common/clock_balance.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1
open_stage $build/4_cts.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_rc_layer
set_placement_padding -masters $clock_padded_buffers -left $clock_padding_sites -right $clock_padding_sites

# global route
# The first detailed route with 0.25 on every layer left 22,938 violations,
# most of them on M2 (eolKeepOut, shorts) while M5 carried 14% of its capacity.
# M2 and M3 are reserved more, so that long wires go up.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# repair on routed parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
skew_gated_clocks [lindex $clock_buffers 0] $clock_skew_delay $setup_margin 1
global_route -end_incremental
estimate_parasitics -global_routing
# Setup is repaired with scan_en held low, as in the functional mode, and hold
# in both modes (see repair_hold).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin $hold_guard
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.txt
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_stage $build/5_1_grt.odb
