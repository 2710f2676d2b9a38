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

# reset runs into the tiles
# The reset tree's runs along the spine end in repeaters that the tree stage
# placed on placement estimates, and on the router's layers their last wires
# can be long M2 runs: on top-r14 the run into tile 7's rst_n ended with
# wires of 149 and 126 um between its last repeaters and the pin, and missed
# setup by 18.6 ps after the swaps above. A repeater beside the last one, at
# the pin, moved the long wire to its input (-152.1 ps); one at the middle
# of the longest wire took the top to +0.3 ps (trials on top-r14's
# repaired global route). So each tile's rst_n that misses setup gets a
# repeater at the middle of the longest wire on its worst path, where that
# wire is 100 um or longer, for two rounds at most, and the changed nets are
# routed again incrementally. A pin is not held to the setup margin here: on
# top-r14 the first round took tile 7's rst_n to +3.8 ps, and a second
# repeater for the margin, on the next longest wire (128 um), took it to
# -21.8 ps.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc longest_wire {pin} {
  set path [find_timing_paths -to $pin -path_delay max]
  set best {}
  set length 0
  set driver {}
  foreach point [get_property $path points] {
    set at [get_property $point pin]
    if {[get_property $at direction] eq "output"} {
      set driver $at
    } elseif {$driver ne "" && [get_property $at direction] eq "input"} {
      lassign [pin_xy $driver] x0 y0
      lassign [pin_xy $at] x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$span > $length} {
        set length $span
        set best [list [get_full_name $at] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
      set driver {}
    }
  }
  return [concat $best [list $length]]
}

set reset_repeater BUFx12f_ASAP7_75t_SL
set reset_wire_min 100.0
set reset_repeaters 0
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach tile [tiles] {
    set pin [get_pins [$tile getName]/rst_n]
    set slack [get_property $pin slack_max]
    if {$slack >= 0} {
      continue
    }
    set wire [longest_wire $pin]
    if {[lindex $wire 3] >= [dbu $reset_wire_min]} {
      lappend short [list $tile $slack $wire]
    }
  }
  if {![llength $short]} {
    break
  }
  # the placer's legalizer is set up by a first detailed placement, without
  # which insert_buffer stops (a floating-point exception in pointOffMacro)
  global_route -start_incremental
  detailed_placement
  foreach item $short {
    lassign $item tile slack wire
    lassign $wire load x y length
    set name reset_repeater_$reset_repeaters
    insert_buffer -buffer_cell $reset_repeater -load_pins [list $load] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    puts [format "reset repeater, round %d: %s/rst_n at %.1f ps, ahead of %s, the middle of %.1f um" \
      $round [$tile getName] $slack $load [microns $length]]
    incr reset_repeaters
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "reset repeaters: $reset_repeaters"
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
