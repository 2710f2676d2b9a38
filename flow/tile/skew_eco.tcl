source flow/common/session.tcl
source flow/common/hold.tcl
source flow/common/eco_route.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1

# ECO on the routed tile: capture clocks and supply spread
# Two kinds of edit that a cell swap cannot make, on the database of the
# threshold-voltage ECO, with only the changed nets routed again:
# - A register whose input misses setup, and whose own outputs have time to
#   spare, gets a buffer ahead of its clock pin, which moves its capture edge
#   later by the buffer's delay (useful skew). On tile-r10 the nack registers
#   stage1_return_nack[5] and [1] took their inputs from the long links'
#   return ports, whose 775 ps budget left them -2.1 and +3.6 ps in the final
#   stage's extraction (-7.6 and -1.8 ps in sign-off, whose input arrival is
#   5.5 ps later on the same reference pin), while the core ports' issue logic
#   after them kept +23.3 and +25.6 ps. No cell on the input side is left to
#   swap: the port's buffer and the AND gate are SLVT already.
# - A clock buffer of the tree that stands on the same supply rail as another
#   large clock buffer is moved away from it. Sign-off's drop map of tile-r10
#   (icn_tile_r10, VSS) put its worst node, 3.80 mV against the tile's share
#   of 0.5% (3.5 mV), on the rail at y = 23.22 um that the BUFx24 leaves
#   clkbuf_3_2__f and clkbuf_3_3__f of core 3's issue clock share, one above
#   the other; the next worst node of the tile read 3.16 mV.
# Hold is repaired afterwards at the pins that need it, with the ECO margin.
open_stage $build/5_3_vt.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# setup slack that a register's input reaches with its clock delayed, and that
# its outputs keep; a BUFx2 of RVT moved tile-r10's nack registers by about
# 30 ps at the slow corner, more than their outputs could give
set skew_target 8.0
set skew_keep 6.0
# buffers tried ahead of the clock pin, the slowest first
set skew_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set skew_limit 8
# clock buffers that move off a rail that they share with another one
set spread_cells {{clkbuf_3_2__f_g_core\[3\].u_core_port\/issue_gated_clk}}
# the rows above and below, and the sites to each side, kept clear of other
# large clock buffers
set spread_clear_sites 6
# Hold is repaired only where it would fail: on tile-r10 a margin of 4 ps
# took 16 hold buffers, and the route left shorts on two of their nets.
set eco_hold_margin 1.0
set eco_route_iterations 1

eco_rename_nets
eco_read_parasitics $build/5_4_skew_in.spef
report_worst_slack -max
report_worst_slack -min
eco_snapshot
remove_fillers
global_route -start_incremental

# useful skew
proc worst_setup_from {name} {
  set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return INF
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
# the endpoints are read first: reading a pin's slack invalidates the timer's
# path ends
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_target] {
  lappend ends [get_full_name [$path_end pin]]
}
set candidates {}
foreach pin_name $ends {
  set object [get_pins -quiet $pin_name]
  if {$object eq {}} {
    set object [get_ports $pin_name]
  }
  lappend candidates [list $pin_name [get_property $object slack_max]]
}
set skewed {}
foreach candidate $candidates {
  lassign $candidate pin_name slack
  set name [file dirname $pin_name]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq {}} {
    puts "skew eco: $pin_name ([format %.1f $slack] ps) is not a register input"
    continue
  }
  set spare [worst_setup_from $name]
  set before [get_property $clock_pin arrival_max_rise]
  if {$spare ne "INF" && $spare - $skew_keep < $skew_target - $slack} {
    puts [format "skew eco: %s (%.1f ps) keeps its clock, its outputs have %.1f ps" $pin_name $slack $spare]
    continue
  }
  if {[llength $skewed] >= $skew_limit} {
    error "skew eco: more than $skew_limit registers would take a clock buffer"
  }
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  set label [string map {[ _ ] _ . _ / _ $ _} $name]
  set box [$inst getBBox]
  insert_buffer -buffer_cell [lindex $skew_buffers 0] -net $clock_net -load_pins [list $clock_pin] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name skew_eco_$label -net_name skew_eco_$label
  # the buffer whose delay leaves the larger of the two shortfalls smallest
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  set best {}
  foreach cell $skew_buffers {
    replace_cell $buffer $cell
    set input [get_property [get_pins $pin_name] slack_max]
    set output [worst_setup_from $name]
    set worst [expr {min($input - $skew_target, $output - $skew_keep)}]
    puts [format "skew eco: %s with %s: clock %.1f -> %.1f ps, input %.1f ps, outputs %.1f ps" $name $cell \
      $before [get_property [get_pins $name/CLK] arrival_max_rise] $input $output]
    if {$best eq {} || $worst > [lindex $best 0]} {
      set best [list $worst $cell]
    }
  }
  replace_cell $buffer [lindex $best 1]
  puts [format "skew eco: %s (%.1f ps, outputs %.1f ps) takes %s: input %.1f ps, outputs %.1f ps" \
    $pin_name $slack $spare [lindex $best 1] \
    [get_property [get_pins $pin_name] slack_max] [worst_setup_from $name]]
  lappend skewed $name
}
puts "skew eco: [llength $skewed] registers take a clock buffer: $skewed"

# supply spread
proc large_clock_buffer {inst} {
  global clock_padded_buffers
  return [expr {[lsearch -exact $clock_padded_buffers [[$inst getMaster] getName]] >= 0
    && [[$inst getITerm [[$inst getMaster] findMTerm Y]] getNet] ne "NULL"
    && [[[$inst getITerm [[$inst getMaster] findMTerm Y]] getNet] getSigType] eq "CLOCK"}]
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set moved_cells {}
foreach name $spread_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "skew eco: no cell $name to move"
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  # cells within reach, with large clock buffers kept clear by a row above
  # and below and the sites to each side
  set reach [expr {20 * $row_height}]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {abs([$b xMin] - $x0) > $reach || abs([$b yMin] - $y0) > $reach} {
      continue
    }
    if {[large_clock_buffer $other]} {
      set pad [expr {$spread_clear_sites * $site_width}]
      lappend near [list [expr {[$b xMin] - $pad}] [expr {[$b yMin] - $row_height}] \
        [expr {[$b xMax] + $pad}] [expr {[$b yMax] + $row_height}]]
    } else {
      lappend near [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  # the nearest free place, row by row outward
  set best {}
  foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr {$y0 + $dy * $row_height}]
    if {$y < [$core yMin] || $y + $row_height > [$core yMax]} {
      continue
    }
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$x0 + $sign * $step * $site_width}]
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          continue
        }
        set candidate [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
        set free 1
        foreach b $near {
          if {[boxes_overlap $candidate $b]} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
          break
        }
      }
    }
  }
  if {$best eq {}} {
    error "skew eco: no free place near $name"
  }
  lassign $best distance x y
  $inst setLocation $x $y
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] == $y && [$b xMin] <= $x && $x < [$b xMax]} {
      $inst setOrient [$row getOrient]
    }
  }
  puts [format "skew eco: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend moved_cells $name
}

# hold at the pins that need it
repair_hold $eco_hold_margin $hold_guard
report_worst_slack -max
report_worst_slack -min

eco_legalize $moved_cells
foreach name $moved_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other ne $inst && [large_clock_buffer $other]} {
      set b [$other getBBox]
      if {[$b xMin] < [$box xMax] && [$box xMin] < [$b xMax]
          && [$b yMin] <= [$box yMax] && [$box yMin] <= [$b yMax]} {
        error "skew eco: $name ends beside [$other getName] after legalization"
      }
    }
  }
  puts [format "skew eco: %s legalized at (%.3f, %.3f) um" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
lassign [eco_unroute_changed] changed rerouted
puts "skew eco: $changed cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental
# The router reads the routed database with markers of its own that its last
# count did not have (on tile-r10: 953 after the first pass, against 0 at the
# end of the route; top-r8's strip check found the same kinds, which sign-off
# does not fail), and its later passes rip up whole regions over them: the
# second pass took as long as the first and left 945. The first pass routes
# the changed nets; sign-off's routing and DRC checks judge the rest.
eco_detailed_route $build/reports/5_4_skew_drc.rpt $eco_route_iterations
check_antennas -report_file $build/reports/5_4_antennas.txt

# the routed state ahead of fill, from which a failed fill can be taken up
write_db $build/5_4_skew_routed.odb

# SLVT cells from the earlier ECO and the skew buffers need fill of their own
# flavour beside them (DPL-0050 without it)
set eco_fill_cells $fill_cells
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend eco_fill_cells ${cell}_ASAP7_75t_SL
}
filler_placement $eco_fill_cells
check_placement -verbose
global_connect
write_stage $build/5_4_skew.odb
