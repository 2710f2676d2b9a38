source flow/common/session.tcl
source flow/common/hold.tcl
source flow/common/eco_route.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1
open_stage $build/5_route.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_port_buffer BUFx2_ASAP7_75t_R
# hold is mended to a few picoseconds; the tile keeps some margin for flat
# timing, where its hold reads a little worse
set eco_hold_margin 4
# the changed nets' new wires shift the extracted slack by a few picoseconds
set eco_setup_margin 3

# ECO on the routed tile
# The last misses are mended on the routed database with extracted
# parasitics: port buffers where a port meets logic directly (the scan inputs,
# which the RTL leaves unconnected, so that placement's port buffering passes
# them by), then setup and hold repair. Only the nets whose pins changed or
# whose cells moved are routed again.
# On tile-r2's routed database the detailed route that followed reported
# 1,110,724 violations at 60% of its first pass, with 20 GB in use, and on
# tile-r6's 708,010 at 30% (159 cells changed, 375 nets to route again);
# both were stopped. Those sessions had extracted the database before
# routing it again, which drops the router's patch shapes (see
# eco_route.tcl); the parasitics now come from a session of their own. The
# stage is not in the chain to GDS.
eco_rename_nets
eco_read_parasitics $build/5_3_eco_in.spef
report_worst_slack -max
report_worst_slack -min

eco_snapshot
remove_fillers
global_route -start_incremental

# port buffers
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    # insert_buffer crashes without names of its own (makeNewInstName)
    set label [string map {[ _ ] {}} [$bterm getName]]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $eco_port_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name eco_port_buffer_$label -net_name eco_port_$label
    lappend buffered [$bterm getName]
  }
}
puts "port buffers added at [llength $buffered] inputs: $buffered"

# repair
# Cells that were routed stay where they are; only new and resized cells
# move in legalization. Hold is repaired at the pins that need it, as in the
# tree and global route stages.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_hold $eco_hold_margin $hold_guard
report_worst_slack -max
report_worst_slack -min
eco_legalize
lassign [eco_unroute_changed] changed rerouted
puts "ECO: $changed cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect
write_stage $build/5_3_eco.odb
