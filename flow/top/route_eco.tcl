source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
open_top $build/5_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# rerouting ECO
# The detailed route is capped (see detail_route.tcl) and can end on a few
# violations. Every signal net that the route's report names loses its wires
# and is routed again by the detailed router, from the guides that the global
# route left in the database, with every other wire in place. The supply nets
# and the tiles' obstructions that the report also names are not touched.
set report $build/reports/5_2_route_drc.rpt
set channel [open $report r]
set names {}
set violations 0
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
    error "route_eco: unread line in $report: $line"
  }
}
close $channel
puts "route_eco: $violations violations in the route's report"

set block [ord::get_db_block]
set rerouted {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_eco: no net $name in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "route_eco: net $name has no route guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "route_eco: [llength $rerouted] nets routed again: $rerouted"

if {[llength $rerouted]} {
  detailed_route -output_drc $build/reports/5_3_route_eco_drc.rpt -verbose 1
} else {
  close [open $build/reports/5_3_route_eco_drc.rpt w]
}
check_antennas -report_file $build/reports/5_3_antennas.txt
global_connect
write_stage $build/5_3_route_eco.odb
