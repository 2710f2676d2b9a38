source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
open_top $build/5_1_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# detailed route
# The route runs in one piece. Neither way of going on from a database written
# after the router's first iteration served, on tile-r10k's global route
# (runs/route-steps.rst): a single router step (detailed_route -single_step_dr
# and drt::step_dr in the rip-up mode of the later iterations) then reports 0
# violations where the first iteration left 24,847, so a stage built on steps
# would take an unfinished route for a finished one; and a whole second run of
# the router stopped in its first iteration on three pins without an access
# point (DRT-1231).
# TOP_ROUTE_ITERATIONS caps the router's optimization iterations (64 by
# default) when a routed top is wanted in bounded time; what is left stands in
# the route report.
set end_iteration 64
if {[info exists ::env(TOP_ROUTE_ITERATIONS)]} {
  set end_iteration $::env(TOP_ROUTE_ITERATIONS)
}
# The router writes its violations after every iteration, so that a route
# stopped before its end still shows where they stand (top-r9 and top-r11
# were stopped in their first or second iteration with only the counts).
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1

# The kit has no antenna diode (GRT-0246), so repair_antennas has nothing to
# insert, and a repair round would only route the same nets again: the check
# reports what stands.
check_antennas -report_file $build/reports/5_2_antennas.txt
# The routed database is kept before fill, so that a failure there does not
# cost the route (top-r3 lost 72 minutes of routing to DPL-0050 in fill).
write_stage $build/5_2_routed.odb

# fill
filler_placement $fill_cells
check_placement -verbose
# global_connect skips cells marked dont_touch: any whose supply pins are
# still loose (top-r3: the taps' delay buffers) is released for it
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      global_connect
      $inst setDoNotTouch 1
      break
    }
  }
}
global_connect
write_stage $build/5_route.odb
