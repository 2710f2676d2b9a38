source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_5_scan_stitch.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the
# tree is routed. Signal wires are estimated on the spine's upper layers, as in
# placement.
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layers {M4 M5 M6}

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [dbu 0.27]
set site_width [dbu 0.054]
set clock [[$block findBTerm clk] getNet]
set trunk {}

proc place_at {inst x y} {
  global row_height site_width
  set row [expr {$y / $row_height}]
  $inst setLocation [expr {($x / $site_width) * $site_width}] [expr {$row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {master name x y input} {
  global db block trunk
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk $inst
  return $output
}

# trunk
# A binary tree from the clk pin to the tiles' clock pins, with its branch
# points halfway between the pins below them, so every tile sees the same
# buffers and the same length of wire. The legs run just above the tiles, in
# the second row of the trunk's band.
set trunk_y [expr {([lindex [trunk_band] 0] + 1) * $row_height}]
set step [dbu $trunk_step]
set sinks {}
foreach inst [tiles] {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend sinks [list [[$pin getBBox] xCenter] $pin]
}
set taps {}

proc branch {input x sinks path} {
  global trunk_y step trunk_buffer trunk_leaf_buffer taps
  if {[llength $sinks] == 1} {
    set output [clock_buffer $trunk_leaf_buffer clock_trunk_$path $x $trunk_y $input]
    [lindex $sinks 0 1] connect $output
    lappend taps [list $x $output]
    return
  }
  set output [clock_buffer $trunk_buffer clock_trunk_$path $x $trunk_y $input]
  set half [expr {[llength $sinks] / 2}]
  foreach side {0 1} part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set target 0
    foreach sink $part {
      incr target [lindex $sink 0]
    }
    set target [expr {$target / [llength $part]}]
    set steps [expr {max(1, int(round(abs($target - $x) / double($step))))}]
    set net $output
    for {set index 1} {$index < $steps} {incr index} {
      set net [clock_buffer $trunk_buffer clock_trunk_${path}${side}_$index \
        [expr {$x + ($target - $x) * $index / $steps}] $trunk_y $net]
    }
    branch $net $target $part ${path}$side
  }
}

set sinks [lsort -integer -index 0 $sinks]
set centre 0
foreach sink $sinks {
  incr centre [lindex $sink 0]
}
set centre [expr {$centre / [llength $sinks]}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry [clock_buffer $trunk_buffer clock_trunk_entry [$clock_pin xCenter] \
  [expr {[$clock_pin yMin] - 2 * $row_height}] $clock]
branch $entry $centre $sinks r
puts "clock trunk: [llength $trunk] buffers, [llength $taps] taps"

# taps and branches
# The top's own clk flops hang on taps beside the tiles' clock pins. Below a
# tap, each link stage, each configuration pipeline stage and the tap's other
# flops take a branch buffer of their own at their centre, on the tap that is
# nearest, and the tree builder works below the branches. With one tree for
# all of a tap's flops, up to 1,248 of them over 300 um, the link stages
# under one tap spread over 61 ps at the slow corner (run icn_top9).
array set group_pins {}
foreach item [config_stage_flops] {
  lassign $item tile direction stage flop
  set group([$flop getName]) "config_${tile}_${direction}_$stage"
}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk $inst] >= 0} {
    continue
  }
  set name [$inst getName]
  if {[set at [string first u_link_stage $name]] >= 0} {
    set key "link_[string range $name 0 [expr {$at - 1}]]"
  } elseif {[info exists group($name)]} {
    set key $group($name)
  } else {
    set x [[$iterm getBBox] xCenter]
    set nearest 0
    for {set index 1} {$index < [llength $taps]} {incr index} {
      if {abs([lindex $taps $index 0] - $x) < abs([lindex $taps $nearest 0] - $x)} {
        set nearest $index
      }
    }
    set key "tap_$nearest"
  }
  lappend group_pins($key) $iterm
}

array set tap_tile {}
array set tap_net {}
array set branch_tap {}
array set branch_pins {}
set tap_nets {}
set branch_index 0
foreach key [lsort [array names group_pins]] {
  set sum_x 0
  set sum_y 0
  foreach iterm $group_pins($key) {
    incr sum_x [[$iterm getBBox] xCenter]
    incr sum_y [[$iterm getBBox] yCenter]
  }
  set x [expr {$sum_x / [llength $group_pins($key)]}]
  set y [expr {$sum_y / [llength $group_pins($key)]}]
  set nearest 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs([lindex $taps $index 0] - $x) < abs([lindex $taps $nearest 0] - $x)} {
      set nearest $index
    }
  }
  if {![info exists tap_net($nearest)]} {
    lassign [lindex $taps $nearest] tap_x input
    foreach sink [$input getITerms] {
      if {[is_tile [$sink getInst]]} {
        set tap_tile($nearest) [$sink getInst]
      }
    }
    set tap_net($nearest) [clock_buffer $trunk_buffer clock_tap_$nearest $tap_x [expr {$trunk_y + 4 * $row_height}] $input]
  }
  set net [clock_buffer $trunk_buffer clock_branch_$branch_index $x $y $tap_net($nearest)]
  foreach iterm $group_pins($key) {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  set branch_tap($branch_index) $nearest
  set branch_pins($branch_index) $group_pins($key)
  incr branch_index
}
foreach index [lsort -integer [array names tap_net]] {
  puts "clock tap $index at [microns [lindex $taps $index 0]] um: [llength [$tap_net($index) getITerms]] branches"
}
puts "clock branches: $branch_index"

# The trunk keeps its cells and places from here on. global_connect skips
# cells that are marked dont_touch, so the trunk joins the supplies first.
# The taps' nets, which reach their branches over up to 150 um, and the
# branch buffers stay open to the tree builder's repair of long clock wires,
# which stopped on them (RSZ-3006) where they were held.
detailed_placement
global_connect
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  if {![string match clock_branch_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $trunk {
  set net [[$inst findITerm Y] getNet]
  if {[lsearch -exact $tap_nets [$net getName]] < 0 && ![string match clock_tap_* [$inst getName]]} {
    $net setDoNotTouch 1
  }
}

# trees below the taps and on pclk
# The tree builder finds no layout for its dummy load cell in this session
# (CTS-0118), so it balances without dummy loads.
clock_tree_synthesis -clk_nets [concat $tap_nets pclk] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# far clock sinks
# The tree builder let a leaf of the pclk tree reach two flops 100 um from its
# buffer, which it estimated on M5 and which routed at 362 ps of slew (top-r4).
source flow/common/clock_reach.tcl
buffer_far_sinks $clock_leaf_reach [lindex $clock_buffers 0]

# branch delay
# The top's flops on the short trees below the branches come sooner than a
# tile's registers after its clock pin. Each branch takes buffers ahead of it,
# one a round, until the mean arrival at its flops is within half a buffer of
# the mean arrival at its tap's tile's registers at the slow corner (the tile
# view's clock file). The core and bank port budgets count from the mean
# arrival at the top's own registers, and the ports' paths run into and out of
# the tiles' port registers, so the two means must agree: balanced to the
# tiles' link registers instead, 15.3 ps later than the tile's mean, the top's
# registers stood 19.0 ps after the tiles' and the port inputs missed setup by
# up to 31.8 ps after the tree (top-r9). The link-stage registers then stand
# about 15 ps before the tiles' link registers, inside the specification's
# 150 ps early and 60 ps late that make link-skew holds. The buffers are the
# trees' own type, so the branch tracks the tiles' trees over the corners.
source flow/top/clock_report.tcl
set tile_latency [lindex [read [open $tile_views/icn_tile_slow_clock.txt]] 1]
array set branch_names {}
array set branch_delays {}
foreach index [array names branch_pins] {
  set branch_names($index) {}
  foreach iterm $branch_pins($index) {
    lappend branch_names($index) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set branch_delays($index) 0
}

# the latest branch's mean arrival at its flops less its target, the mean
# arrival at its tap's tile's registers (slow corner)
proc branch_lateness {} {
  global branch_pins branch_names tap_tile branch_tap tile_latency
  set late -1e9
  foreach index [array names branch_pins] {
    set target [expr {[lindex [clock_arrival "[$tap_tile($branch_tap($index)) getName]/clk" slow] 1] + $tile_latency}]
    set late [expr {max($late, [mean_clock_arrival_at $branch_names($index) slow clk] - $target)}]
  }
  return $late
}

# tile clock delay
# The branches of the link stages and configuration pipelines high in the
# spine take their clock over up to 190 um of wire from their taps, and came
# later than their tiles' registers, which the branch delay below cannot
# undo: on top-r13's first tree 47 branches were late by more than 20 ps, the
# latest by 141.8 ps, and their link stages 141 ps after the tiles' link
# registers at FF, against the 60 ps late that the link skew allows (top-r12,
# 38 um shorter: 21 branches, 39.7 ps). Each tile's clock pin therefore takes
# the same chain of buffers after its tap, one buffer a round until the latest
# branch is within half a buffer of its target, and the branch delay then
# brings the other branches level with the tiles.
set tile_delays 0
for {set round 0} {$round < $tap_delay_rounds} {incr round} {
  set late [branch_lateness]
  puts [format "tile clock delay round %d: latest branch %.1f ps after its target" $round $late]
  if {$late < $tap_delay_estimate / 2} {
    break
  }
  foreach tile [tiles] {
    set pin [$tile findITerm clk]
    set net [$pin getNet]
    $net setDoNotTouch 0
    set box [$pin getBBox]
    set name clock_tile_delay_[tile_index $tile]_$round
    set created [insert_buffer -buffer_cell $tap_delay_buffer -load_pins [list "[$tile getName]/clk"] \
      -location [list [microns [$box xCenter]] [microns $trunk_y]] -buffer_name $name -net_name $name]
    set delay [$block findInst [get_full_name $created]]
    if {$delay eq "NULL"} {
      error "insert_buffer placed no buffer ahead of [$tile getName]/clk"
    }
    global_connect
    $delay setDoNotTouch 1
    $net setDoNotTouch 1
    [$pin getNet] setDoNotTouch 1
    [$pin getNet] setSigType CLOCK
  }
  incr tile_delays
  detailed_placement
  estimate_parasitics -placement
}
puts "tile clock delay: $tile_delays buffers ahead of each tile's clock pin"
array set first_arrival {}
for {set round 0} {$round < $tap_delay_rounds} {incr round} {
  set inserted 0
  foreach index [lsort -integer [array names branch_pins]] {
    set target [expr {[lindex [clock_arrival "[$tap_tile($branch_tap($index)) getName]/clk" slow] 1] + $tile_latency}]
    set arrival [mean_clock_arrival_at $branch_names($index) slow clk]
    if {$round == 0} {
      set first_arrival($index) $arrival
    }
    set step [expr {$branch_delays($index) ? ($arrival - $first_arrival($index)) / $branch_delays($index) : $tap_delay_estimate}]
    if {$target - $arrival < $step / 2} {
      continue
    }
    set branch [$block findInst clock_branch_$index]
    set pin [$branch findITerm A]
    set net [$pin getNet]
    $net setDoNotTouch 0
    $branch setDoNotTouch 0
    lassign [$branch getLocation] x y
    # insert_buffer appends a number to the names that it is given
    set created [insert_buffer -buffer_cell $tap_delay_buffer -load_pins [list "[$branch getName]/A"] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name [$branch getName]_delay_$round -net_name [$branch getName]_delay_$round]
    $net setDoNotTouch 1
    $branch setDoNotTouch 1
    set delay [$block findInst [get_full_name $created]]
    if {$delay eq "NULL"} {
      error "insert_buffer placed no buffer ahead of [$branch getName]"
    }
    # global_connect skips cells marked dont_touch, so the buffer joins the
    # supplies first
    global_connect
    $delay setDoNotTouch 1
    incr branch_delays($index)
    incr inserted
  }
  puts "tap delay round $round: $inserted buffers"
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
foreach index [lsort -integer [array names branch_pins]] {
  set target [expr {[lindex [clock_arrival "[$tap_tile($branch_tap($index)) getName]/clk" slow] 1] + $tile_latency}]
  puts [format "clock_branch_%d: %d flops, %.1f ps against %.1f ps, %d buffers" $index \
    [llength $branch_names($index)] [mean_clock_arrival_at $branch_names($index) slow clk] $target $branch_delays($index)]
}
detailed_placement

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers within the port-skew bound (see clock_balance.tcl)
source flow/common/clock_balance.tcl
source flow/common/clock_ports.tcl
if {[delay_early_port_registers clk [lindex $clock_buffers 0]]} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# timing repair
# Setup is repaired with scan_en and test_mode held low, as in placement. Hold
# is repaired with scan_en free, so that the chains' shift paths are repaired
# as well. Setup repair removes no buffers, because weighing the removal of a
# spine repeater took minutes a move (UnbufferMove). Both repairs stop after
# 100 passes. Slew and capacitance are repaired with scan_en free: held low,
# it leaves the scan-output gates' nets constant, and the gate of each of the
# top's own chains drove its port buffer across the die at 5.6 ns of slew
# (top-r6 sign-off).
# Repair keeps margins on slew and capacitance, which the routed wire used up:
# two configuration enable registers drove 49.2 fF against 46.1 (top-r6).
# A second setup repair leaves the links out for the session: the first spends
# its passes on the links, which repair cannot close, and the APB request's
# path into the configuration block's enable registers kept weak buffers and
# missed its one-period bound by 287.5 ps (top-r6 sign-off), where the
# placement estimate on M4 to M6 had read +2.0 ps. That repair estimates the
# wire on M2 to M5, as routed local nets at the top largely are. The
# committed constraints are not changed.
# The tiles' views set no slew limit on their inputs, so the session holds
# every pin to the cells' own limit: the configuration enables, driven from
# the register block to the end tiles, reached their pins at 2.7 ns of slew
# through 900 um of unbuffered wire (top-r8 trial, after a resize by setup
# repair). Slew and capacitance are repaired again after the setup repairs.
set_max_transition $max_slew [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 100
set tile_cells [get_cells u_tile_*]
set_false_path -from $tile_cells -to $tile_cells
set_wire_rc -signal -layers {M2 M3 M4 M5}
estimate_parasitics -placement
repair_timing -setup -setup_margin $local_setup_margin -skip_buffer_removal -max_passes 200
report_worst_slack -max
unset_path_exceptions -from $tile_cells -to $tile_cells
set_wire_rc -signal -layers {M4 M5 M6}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
set_false_path -from $tile_cells -to $tile_cells
repair_timing -setup -setup_margin $local_setup_margin -skip_buffer_removal -max_passes 100
unset_path_exceptions -from $tile_cells -to $tile_cells
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_passes 100
set_case_analysis 0 [get_ports scan_en]
# What the resizer leaves is repaired at the failing pins themselves, as in
# the tile: repair_timing -hold stopped at -32.5 ps (RSZ-0064) on the scan
# input of a configuration pipeline register and left 106.5 ps of hold TNS
# (top-r10), and on top-r9 at -36.6 ps on reset_a_q's scan input, whose chain
# predecessor also drives a half link.
# A hold cell must leave 10 ps of setup slack at its pin at the slow corner.
source flow/common/hold.tcl
repair_hold $hold_margin 10
source flow/top/reset_tree.tcl
mend_reset_tree $hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_stage $build/4_cts.odb

# clock report
estimate_parasitics -placement
source flow/top/clock_report.tcl
clock_report $build/reports/4_clock.txt
report_tns
report_wns
report_worst_slack -min
