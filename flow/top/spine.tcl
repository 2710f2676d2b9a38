source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_5_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set tile_master [[lindex [tiles] 0] getMaster]
set row_height [dbu 0.27]
set site_width [dbu 0.054]

# spans
# Six-pitch links meet timing only on M6, four-pitch links on M4 or M6, and the
# short ones may use M2. Repeater spacing and cell follow the slowest layer that
# each span may take. Six-pitch links need SLVT repeaters to stay within the
# spine's 635 ps, and take about 15% of the top's cells, which leaves room
# under the limit of 25% SLVT. Every other span uses LVT, because two-pitch
# links on M2 miss the budget with RVT.
set spans {6 4 2 1}
array set spacing [list 6 [dbu 160] 4 [dbu 140] 2 [dbu 100] 1 [dbu 100]]
array set buffer {6 BUFx12f_ASAP7_75t_SL 4 BUFx12f_ASAP7_75t_L 2 BUFx6f_ASAP7_75t_L 1 BUFx6f_ASAP7_75t_L}
set edge_buffer BUFx6f_ASAP7_75t_L
set edge_rise [dbu 30]

# links
# A link is one forward request bus and its return bus, keyed by the tile and
# index of its outgoing end. Word widths follow from the tile's pins, six long
# and four short links a tile.
array set width {}
foreach {kind count} {long 6 short 4} {
  foreach bus {req ret} {
    set bits 0
    foreach mterm [$tile_master getMTerms] {
      if {[string match "${kind}_out_$bus\\\[*" [$mterm getName]]} {
        incr bits
      }
    }
    set width(${kind}_$bus) [expr {$bits / $count}]
  }
}
array set link_nets {}
array set link_span {}
array set link_low {}
array set link_high {}
foreach net [$block getNets] {
  set ends [link_ends $net]
  if {$ends eq ""} {
    continue
  }
  foreach iterm $ends {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(long|short)_out_(req|ret)\[(\d+)\]$} $name -> kind bus bit]} {
      set key "${kind}_[tile_index [$iterm getInst]]_[expr {$bit / $width(${kind}_$bus)}]"
    }
  }
  lappend link_nets($key) $net
  set a [tile_index [[lindex $ends 0] getInst]]
  set b [tile_index [[lindex $ends 1] getInst]]
  set link_span($key) [expr {abs($a - $b)}]
  foreach iterm $ends {
    set x [[$iterm getBBox] xCenter]
    if {![info exists link_low($key)] || $x < $link_low($key)} {
      set link_low($key) $x
    }
    if {![info exists link_high($key)] || $x > $link_high($key)} {
      set link_high($key) $x
    }
  }
}

# lanes
# Each link gets a horizontal lane in the spine, and a lane holds links whose
# extents do not overlap. Within a span, links taken in order of their left
# ends need no more lanes than the most links at any cut. The longest span
# takes the lowest lanes, because its budget is the tightest, and every wire
# climbs to its lane and drops back to its tile.
set edge_row [expr {([dbu $tile_rise] + [$tile_master getHeight] + [dbu 1.08] + $row_height - 1) / $row_height}]
set top_row [expr {[$die yMax] / $row_height}]
array set link_lane {}
set lane_count 0
foreach span $spans {
  set order {}
  foreach key [array names link_nets] {
    if {$link_span($key) == $span} {
      lappend order [list $key $link_low($key)]
    }
  }
  set lane_ends {}
  foreach item [lsort -integer -index 1 $order] {
    set key [lindex $item 0]
    set chosen [llength $lane_ends]
    for {set lane 0} {$lane < [llength $lane_ends]} {incr lane} {
      if {[lindex $lane_ends $lane] < $link_low($key)} {
        set chosen $lane
        break
      }
    }
    if {$chosen == [llength $lane_ends]} {
      lappend lane_ends 0
    }
    lset lane_ends $chosen $link_high($key)
    set link_lane($key) [expr {$lane_count + $chosen}]
  }
  incr lane_count [llength $lane_ends]
}
set first_lane_row [expr {$edge_row + 6}]
set lane_rows [expr {($top_row - $first_lane_row) / $lane_count}]
puts "links: [array size link_nets] in $lane_count lanes of $lane_rows rows"

# repeaters
# A wire that climbs far to its lane first passes a small repeater just above
# its driving tile pin. The lane's repeaters stand at even steps from above the
# driving pin, and the last one drives the drop into the receiving tile. At
# each step a link's repeaters fill the lane's rows in columns 3 um apart,
# ahead in the direction of travel, to spread their pins out for the router.
# Positions are snapped to rows and sites here and legalized in placement.
set column_pitch [dbu 3.0]

proc place_at {inst x y} {
  global row_height site_width
  set row [expr {$y / $row_height}]
  $inst setLocation [expr {($x / $site_width) * $site_width}] [expr {$row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
}

array set repeater_count {}
set repeaters 0
foreach key [lsort [array names link_nets]] {
  set span $link_span($key)
  set lane_row [expr {$first_lane_row + $link_lane($key) * $lane_rows}]
  set wire 0
  foreach net $link_nets($key) {
    set ends [link_ends $net]
    if {[[lindex $ends 0] isOutputSignal]} {
      lassign $ends driver load
    } else {
      lassign $ends load driver
    }
    set start [[$driver getBBox] xCenter]
    set end [[$load getBBox] xCenter]
    set lane_y [expr {($lane_row + $wire % $lane_rows) * $row_height}]
    set shift [expr {($end >= $start ? 1 : -1) * ($wire / $lane_rows) * $column_pitch}]
    set steps [expr {max(1, int(round(abs($end - $start) / double($spacing($span)))))}]

    set chain {}
    if {$lane_y - $edge_row * $row_height > $edge_rise} {
      lappend chain [list $edge_buffer $start [expr {($edge_row + $wire % 6) * $row_height}]]
    }
    for {set step 0} {$step < $steps} {incr step} {
      lappend chain [list $buffer($span) [expr {$start + $step * ($end - $start) / $steps + $shift}] $lane_y]
    }

    # the net keeps the driver, and each repeater drives the next
    set name [string map {[ _ ] _ \\ {}} [$net getName]]
    $load disconnect
    set previous $net
    set index 0
    foreach link $chain {
      lassign $link cell x y
      # Verilator refuses an instance named like a net of the same module.
      set inst [odb::dbInst_create $block [$db findMaster $cell] "spine_repeater_${name}_$index"]
      place_at $inst $x $y
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block "spine_${name}_$index"]
      [$inst findITerm Y] connect $previous
      incr index
    }
    $load connect $previous
    incr repeater_count($span) [llength $chain]
    incr repeaters [llength $chain]
    incr wire
  }
}
global_connect

foreach span $spans {
  puts "span $span: $repeater_count($span) repeaters, $buffer($span) every [microns $spacing($span)] um"
}
puts "repeaters: $repeaters"

write_stage $build/3_1_spine.odb
