source flow/common/session.tcl
source flow/common/hold.tcl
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
# both were stopped. The stage is not in the chain to GDS until that is
# understood.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file tempfile spef_name .spef]
close $spef
write_spef $spef_name
read_spef $spef_name
file delete $spef_name
report_worst_slack -max
report_worst_slack -min

# the routed state: each net's pins, each cell's place and master
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets that changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } elseif {$changed} {
    incr rerouted
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect
write_stage $build/5_3_eco.odb
