source flow/common/session.tcl
source flow/common/hold.tcl
source flow/common/clock_balance.tcl
source flow/tile/settings.tcl
open_stage $build/3_place.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
unset_case_analysis [get_ports scan_en]

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the
# tree is routed.
set_wire_rc -clock -layer $clock_rc_layer

# clock tree
# The tree builder finds no layout for its dummy loads (CTS-0118), so it is
# built without them.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
set_placement_padding -masters $clock_padded_buffers -left $clock_padding_sites -right $clock_padding_sites
detailed_placement

# far clock sinks
source flow/common/clock_reach.tcl
buffer_far_sinks $clock_leaf_reach [lindex $clock_buffers 0]

# scan chains walked again leaf by leaf (see scan_reorder.tcl)
source flow/tile/scan_reorder.tcl
reorder_chains $build/reports/scan_chains.txt $build/reports/scan_chains_cts.txt
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# output port buffers
# Swapped here rather than chosen by buffer_ports, with which the timing-driven
# placement stopped on RSZ-2008 (tile-r7's first attempt).
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $output_port_buffer
      incr swapped
    }
  }
}
puts "output port buffers: $swapped as $output_port_buffer"
detailed_placement
estimate_parasitics -placement

# timing repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
skew_gated_clocks [lindex $clock_buffers 0] $clock_skew_delay $setup_margin $clock_skew_rounds
estimate_parasitics -placement
# Setup is repaired with scan_en held low, as in the functional mode, and hold
# in both modes (see repair_hold).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin $hold_guard
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_clock_skew
report_clock_min_period
write_stage $build/4_cts.odb
