source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_place.odb

set reports $build/reports
file mkdir $reports

# trial global route of the placed top, before its clock tree
# The global router has no layer range for single nets, so this route shows
# where it puts each span by itself.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
write_stage $build/5_1_grt.odb

# layer of each span's horizontal wire, from the route guides
set chains [link_chains]
array set length {}
foreach chain $chains {
  lassign $chain span from to nets
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set key $span,[$layer getName]
        set length($key) [expr {([info exists length($key)] ? $length($key) : 0) + [[$guide getBox] dx]}]
      }
    }
  }
}

# links by span on the routed layers
estimate_parasitics -global_routing
set channel [open $reports/5_1_links.txt w]
put $channel [format "%-5s %-6s %11s %11s %11s  %s" span wires "mean (ps)" "worst (ps)" "slack (ps)" "horizontal guides M2/M4/M6"]
foreach span {6 4 2 1} {
  lassign [link_timing $chains $span] wires mean worst slack
  set total 0
  foreach layer {M2 M4 M6} {
    set total [expr {$total + ([info exists length($span,$layer)] ? $length($span,$layer) : 0)}]
  }
  set shares {}
  foreach layer {M2 M4 M6} {
    lappend shares [format %.0f%% [expr {100.0 * ([info exists length($span,$layer)] ? $length($span,$layer) : 0) / $total}]]
  }
  put $channel [format "%-5d %-6d %11.0f %11.0f %11.1f  %s" $span $wires $mean $worst $slack [join $shares /]]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
put $channel [format "setup, ideal clocks: WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $channel
