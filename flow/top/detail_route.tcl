source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1

# detailed route in steps
# Called on a routed database, detailed_route starts again at its first
# iteration over the whole design (tile trial, top-r13), and the top's route
# takes five hours or more. The first iteration therefore runs alone, and
# every later one as a single step of the router from the database that the
# step before wrote, so that a stopped route resumes at its last step. The
# steps are kept in route/ with the digest of the database that they started
# from, and begin again when that changes.
# TOP_ROUTE_ITERATIONS caps the steps (64 by default); what is left stands in
# the route report.
set end_iteration 64
if {[info exists ::env(TOP_ROUTE_ITERATIONS)]} {
  set end_iteration $::env(TOP_ROUTE_ITERATIONS)
}
set steps $build/route
set source $build/5_1_repair.odb
set digest [lindex [exec sha256sum $source] 0]
set last -1
if {[file exists $steps/source.sha256] && [string trim [read [open $steps/source.sha256]]] eq $digest} {
  foreach file [glob -nocomplain $steps/step_*.odb] {
    regexp {step_(\d+)\.odb$} $file -> index
    set last [expr {max($last, $index)}]
  }
} else {
  file delete -force $steps
  file mkdir $steps
  set channel [open $steps/source.sha256 w]
  puts $channel $digest
  close $channel
}

# Iterations after the first rip up and route again only the nets at the
# router's markers, at the costs that its own later iterations use: offsets
# that walk the worker grid, a marker cost four times the route-shape cost,
# and twice both from the ninth step. Each step's count of violations is kept
# beside it.
proc step_violations {index} {
  global steps
  return [string trim [read [open $steps/step_$index.count]]]
}

proc route_step {index} {
  global steps
  set offset [expr {-(($index - 1) % 7)}]
  set scale [expr {$index > 8 ? 2 : 1}]
  detailed_route -single_step_dr -output_drc $steps/step_$index.rpt -verbose 1
  drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {8 * $scale}] 0.95 0 0
  drt::step_end
  set violations [detailed_route_num_drvs]
  write_db $steps/step_$index.odb.part
  file rename -force $steps/step_$index.odb.part $steps/step_$index.odb
  set channel [open $steps/step_$index.count w]
  puts $channel $violations
  close $channel
  puts "route step $index: $violations violations"
  return $violations
}

if {$last < 0} {
  open_top $source
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $steps/step_0.rpt -droute_end_iter 0 -verbose 1
  set violations [detailed_route_num_drvs]
  write_db $steps/step_0.odb.part
  file rename -force $steps/step_0.odb.part $steps/step_0.odb
  set channel [open $steps/step_0.count w]
  puts $channel $violations
  close $channel
  puts "route step 0: $violations violations"
  set last 0
} else {
  open_top $steps/step_$last.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  puts "route resumes after step $last ([step_violations $last] violations)"
}

# Steps end at no violation, at the cap, or after three steps without a
# lower count.
set best [step_violations $last]
set stalled 0
for {set index [expr {$last + 1}]} {$index <= $end_iteration && $best > 0 && $stalled < 3} {incr index} {
  set violations [route_step $index]
  if {$violations < $best} {
    set best $violations
    set stalled 0
  } else {
    incr stalled
  }
  set last $index
}
file copy -force $steps/step_$last.rpt $build/reports/5_2_route_drc.rpt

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
