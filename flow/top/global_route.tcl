source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
open_top $build/4_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $build/reports
file mkdir $reports

# clock wires
# Routed on M4 at the minimum width, the trunk's legs took 86 to 116 ps for
# the same 125 um, and the taps' trees differed as much, which cost up to
# 105 ps of hold between registers on different taps (top-r4, and the top-r5
# trial at global route). Clock nets take M5 to M7 at twice the spacing, and
# M6 and M7 at three times the width: the kit's rules M6.W.3 and M7.W.3 forbid
# an even multiple of the minimum width, which twice the width broke at 146
# places (top-r6 sign-off), and the layers' own width read -12.7 ps of hold at
# global route (top-r7 trial). M5 takes only wires of its own width: at twice
# the width the detailed route left 654 Rect Only violations there, 546 of
# them on clock nets (top-r5).
create_ndr -name clock_wide -spacing {M5 *2 M6 *2 M7 *2} -width {M6 *3 M7 *3}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr clock_nets
  }
}
puts "clock nets at the wide rule: $clock_nets"

# layers of the long halves (trial)
# With lanes sized for M4 and M6 and no overflow, the router still put 48% of
# the six-pitch halves' wire on M2 (top-r11). For the route alone a clock of
# its own starts at the driver of each six-pitch half, which puts the half's
# nets in the timer's clock network, and the clock layers are opened to M4 to
# M7 for the route, so that those nets take M4 and M6, which the lanes hold.
# The clock and the layer range are undone before any timing is read.
set chains [link_chains]
set half_drivers {}
set half_nets 0
foreach chain $chains {
  lassign $chain span from to nets
  if {$span == 6} {
    lappend half_drivers [pin_of $from]
    incr half_nets [llength $nets]
  }
}
create_clock -name long_halves -period 943 $half_drivers
puts "long halves on the clock layers for the route: [llength $half_drivers] drivers, $half_nets nets"


set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# global route
# The route is allowed to end with some overflow, which detailed routing
# clears, and the overflow is reported. Layer assignment weighs wire
# resistance for the 30% most critical nets, the long links among them: on
# the same tree database (top-r6e, with placed tile views) that moved the
# six-pitch links' horizontal wire from 21% to 35% on M6 and their worst
# slack from -987.9 to -929.6 ps, at 18 overflows against 20. M2 keeps the
# common adjustment: with 35% of its tracks left to the router, the router's
# overflow passes had not ended after 56 minutes (trial on icn_top9,
# stopped), and at the specification's rates (M2 0.8 to 1.0 ns/mm,
# M6 0.41) a half link of three pitches with a third of its wire on M2 comes
# to about 510 ps against about 670.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# trunk band
# The clock trunk's rows keep most of their M6 for the trunk, whose legs lost
# their M6 tracks in detailed route where other wires crowded them (top-r11).
lassign [trunk_band] band_first band_last
set band [list 0 [microns [expr {$band_first * [dbu 0.27]}]] \
  [microns [[[ord::get_db_block] getDieArea] xMax]] [microns [expr {($band_last + 1) * [dbu 0.27]}]]]
set_global_routing_region_adjustment $band -layer M6 -adjustment $trunk_band_adjustment
puts "trunk band: $band um, M6 adjusted by $trunk_band_adjustment"
pin_access
global_route -allow_congestion -congestion_iterations 5 -verbose -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $reports/5_1_congestion.rpt
delete_clock [get_clocks long_halves]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# spacing of the long halves
# The six-pitch halves are routed at the minimum spacing. A rule of twice the
# spacing on M4 and M6 (their wire reads 0.317 fF a micron packed in a lane
# and 0.168 spaced, runs/top-r12.rst) served neither router: given to the
# global route, it spent two hours in rounds that removed overflow by
# disabling the rule on more than 1,000 of the 11,259 nets; given to the
# detailed route alone, the router's workers spent their time marking the
# fixed shapes' spacing costs, and the first tenth of its first iteration had
# not ended after 60 minutes, where the same database without the rule took
# 11 (top-r13, runs/top-r13.rst). The lanes keep the 34 rows sized for the
# rule.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the router's parasitics
# None at this stage yet. Repair on placement estimates left 1,142 slew
# violations after routing (top-r8), but slew, capacitance, setup and hold
# repair on the router's parasitics followed by an incremental route stopped
# in the incremental route with GRT-0232 (congestion too high), even with
# congestion allowed, after a first route of 60 minutes with 14 overflows
# (icn_top9b). Repair stands as done after the tree until the reroute holds.

# antennas
# The kit has no antenna diode (GRT-0246), so there is nothing to repair, and
# repair_antennas left the session without its global route (EST-0005 at the
# link report below, top-r3): the check alone reports what stands.
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.txt
global_connect
write_stage $build/5_1_grt.odb

# layer of each span's horizontal wire, from the route guides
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

# links by span on the routed layers, and the whole top
estimate_parasitics -global_routing
set channel [open $reports/5_1_links.txt w]
put $channel [format "%-5s %-6s %11s %11s %11s  %s" span wires "mean (ps)" "worst (ps)" "slack (ps)" "horizontal guides M2/M4/M6"]
foreach span {6 4 2 1} {
  lassign [link_timing $chains $span] wires mean worst slack
  set total 0
  foreach layer {M2 M4 M6} {
    set total [expr {$total + ([info exists length($span,$layer)] ? $length($span,$layer) : 0)}]
  }
  # top-r3 and top-r4 read no guides on the six-pitch links
  set shares "no guides"
  if {$total > 0} {
    set shares {}
    foreach layer {M2 M4 M6} {
      lappend shares [format %.0f%% [expr {100.0 * ([info exists length($span,$layer)] ? $length($span,$layer) : 0) / $total}]]
    }
    set shares [join $shares /]
  }
  put $channel [format "%-5d %-6d %11.0f %11.0f %11.1f  %s" $span $wires $mean $worst $slack $shares]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
put $channel [format "setup: WNS %.1f ps, TNS %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
put $channel [format "hold: WNS %.1f ps, TNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $channel
