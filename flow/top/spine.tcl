source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_5_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set tile_list [tiles]
set tile_master [[lindex $tile_list 0] getMaster]
set row_height [dbu 0.27]
set site_width [dbu 0.054]

# reach
# Each long link passes a register stage near the middle of its span, so a
# wire reaches at most three tile pitches between registers: the halves of a
# six-pitch link three, of a four-pitch link two, of a two-pitch link one, as a
# short link does. Repeater spacing and cell follow the reach. A three-pitch
# half (about 800 um) is budgeted at about 490 ps on M6 against about 670 ps,
# so every reach takes LVT repeaters. The three-pitch halves run at twice the
# wire spacing in detailed route (global_route.tcl), at which a repeater every 160 um leaves
# about 170 ps. The two-pitch halves keep the minimum spacing: extracted at
# 150 um they missed by up to 33.6 ps (top-r11), and the delay model fitted to
# that extraction reads +50 ps at 110 um with the stronger stage output
# inverter below (runs/top-r12.rst); larger repeaters were slower there.
array set spacing [list 3 [dbu 160] 2 [dbu 110] 1 [dbu 100]]
array set buffer {3 BUFx12f_ASAP7_75t_L 2 BUFx12f_ASAP7_75t_L 1 BUFx6f_ASAP7_75t_L}
set edge_buffer BUFx6f_ASAP7_75t_L
set edge_rise [dbu 30]
# A link stage's scan flop has only an inverted output, and the inverter after
# it drives the half's first repeater. Synthesis gives it INVx1 (RVT); INVx4
# (LVT) took 37 ps from the worst six-pitch half and 46 ps from the worst
# four-pitch half in the delay model (runs/top-r12.rst).
set stage_inverter INVx4_ASAP7_75t_L

proc place_at {inst x y} {
  global row_height site_width
  set row [expr {$y / $row_height}]
  $inst setLocation [expr {($x / $site_width) * $site_width}] [expr {$row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
}

# short links
# A short link joins two tiles directly (short_link_key).
array set link_nets {}
array set link_span {}
array set link_tiles {}
foreach net [$block getNets] {
  set key [short_link_key $net]
  if {$key eq ""} {
    continue
  }
  set ends [link_ends $net]
  lappend link_nets($key) [list $net {}]
  set link_tiles($key) [lsort -integer [list [tile_index [[lindex $ends 0] getInst]] [tile_index [[lindex $ends 1] getInst]]]]
}

# long links
# A long link is keyed by its register stage, found by instance name. Each
# data flop of the stage takes a wire from one tile's pin on its data input
# and drives the other tile's pin through an inverter. Those two nets are the
# link's halves, and the flop with the cells between it and them stands in
# the spine. The stage's reset register stands with it.
array set stage_cells {}
set stage_flops [link_stage_flops]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage_flops] {
  set name [string map {\\ {}} [$flop getName]]
  set key [long_link_key $flop]
  lassign [wire_source [$flop findITerm D]] source cells
  if {$source eq ""} {
    lappend stage_cells($key) [list $flop]
    continue
  }
  lassign [follow_wire [stage_output $flop]] out_nets sink
  if {$sink eq "" || ![is_tile [$sink getInst]]} {
    error "$name drives no tile pin"
  }
  lappend cells $flop
  foreach net [lrange $out_nets 1 end] {
    set inst [[$net getFirstOutput] getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $stage_inverter]
    }
    lappend cells $inst
  }
  set bit [expr {[info exists stage_cells($key)] ? [llength $stage_cells($key)] : 0}]
  lappend stage_cells($key) $cells
  lappend link_nets($key) [list [$source getNet] $bit] [list [lindex $out_nets end] $bit]
  set link_tiles($key) [lsort -integer [list [tile_index [$source getInst]] [tile_index [$sink getInst]]]]
}
puts "link stages: [array size stage_cells], [llength $stage_flops] flops"

# extents of each link over its tile pins, and the mean of each end
array set link_low {}
array set link_high {}
array set end_sum {}
array set end_count {}
foreach key [array names link_nets] {
  lassign $link_tiles($key) a b
  set link_span($key) [expr {$b - $a}]
  foreach item $link_nets($key) {
    foreach iterm [[lindex $item 0] getITerms] {
      if {![is_tile [$iterm getInst]]} {
        continue
      }
      set x [[$iterm getBBox] xCenter]
      if {![info exists link_low($key)] || $x < $link_low($key)} {
        set link_low($key) $x
      }
      if {![info exists link_high($key)] || $x > $link_high($key)} {
        set link_high($key) $x
      }
      set end "$key,[tile_index [$iterm getInst]]"
      set end_sum($end) [expr {([info exists end_sum($end)] ? $end_sum($end) : 0) + $x}]
      incr end_count($end)
    }
  }
}

# lanes
# Each link gets a horizontal lane in the spine (spine_lanes), and every wire
# climbs to its lane and drops back to its tile. A lane takes its span's rows
# (lane_span_rows), scaled up to fill the rows that the floorplan gives; the
# floorplan sized the spine for the lanes that the links' tile indices call
# for, at least as many as their pins' extents here. The configuration
# pipeline keeps the rows under the top edge.
set edge_row [edge_row]
set top_row [expr {[$core yMax] / $row_height}]
set config_row [expr {$top_row - $config_rows}]
set links {}
foreach key [array names link_nets] {
  lappend links [list $key $link_span($key) $link_low($key) $link_high($key)]
}
lassign [spine_lanes $links] lanes span_lanes
array set link_lane $lanes
set first_lane_row [expr {$edge_row + $lane_floor_rows - 4}]
set wanted 0
foreach {span count} $span_lanes {
  incr wanted [expr {$count * $lane_span_rows($span)}]
}
set available [expr {$config_row - $first_lane_row}]
if {$wanted > $available} {
  error "the lanes want $wanted rows and the spine has $available"
}
# each lane's first row and row count, lowest lane first
array set lane_start {}
array set lane_height {}
set row $first_lane_row
set lane 0
foreach {span count} $span_lanes {
  set rows [expr {$lane_span_rows($span) * $available / $wanted}]
  for {set i 0} {$i < $count} {incr i} {
    set lane_start($lane) $row
    set lane_height($lane) $rows
    incr row $rows
    incr lane
  }
  puts "span $span: $count lanes of $rows rows"
}
puts "links: [array size link_nets] in $lane lanes, rows $first_lane_row to [expr {$row - 1}]; the configuration pipeline from row $config_row"

# link stages
# Each stage stands in its own link's lane, centred halfway between the means
# of the link's pins at its two tiles. The lane's M4 and M6 tracks there carry
# only this link's wires, which end at the stage from both sides, so the
# stage's pins are reached where no other link passes along the lane. Each
# bit's cells stand side by side, the bits in columns across the lane's rows.
set stage_gap [expr {2 * $site_width}]
foreach key [lsort [array names stage_cells]] {
  lassign $link_tiles($key) a b
  set middle [expr {($end_sum($key,$a) / $end_count($key,$a) + $end_sum($key,$b) / $end_count($key,$b)) / 2}]
  set pitch 0
  foreach cells $stage_cells($key) {
    set bit_width $stage_gap
    foreach inst $cells {
      incr bit_width [[$inst getMaster] getWidth]
    }
    set pitch [expr {max($pitch, $bit_width)}]
  }
  set lane_rows $lane_height($link_lane($key))
  set columns [expr {([llength $stage_cells($key)] + $lane_rows - 1) / $lane_rows}]
  set left [expr {$middle - $columns * $pitch / 2}]
  set lane_row $lane_start($link_lane($key))
  set bit 0
  foreach cells $stage_cells($key) {
    set x [expr {$left + ($bit / $lane_rows) * $pitch}]
    set y [expr {($lane_row + $bit % $lane_rows) * $row_height}]
    foreach inst $cells {
      place_at $inst $x $y
      incr x [[$inst getMaster] getWidth]
    }
    incr bit
  }
  puts [format "stage %s: tiles %d and %d, %d bits at %.1f um" $key $a $b $bit [microns $middle]]
}

# repeaters
# A wire that climbs far to its lane from a tile pin first passes a small
# repeater just above that pin. The lane's repeaters stand at even steps from
# the driving end, and the last one drives the wire into the tile or the
# stage. At each step a link's repeaters fill the lane's rows in columns 3 um
# apart, ahead in the direction of travel, to spread their pins out for the
# router. Positions are snapped to rows and sites here and legalized in
# placement.
set column_pitch [dbu 3.0]
array set repeater_count {}
set repeaters 0
foreach key [lsort [array names link_nets]] {
  set span $link_span($key)
  set reach [expr {[string match short_* $key] ? $span : $span / 2}]
  set lane_rows $lane_height($link_lane($key))
  set lane_row $lane_start($link_lane($key))
  set wire 0
  foreach item $link_nets($key) {
    lassign $item net bit
    if {[string match short_* $key]} {
      set bit $wire
    }
    set driver [$net getFirstOutput]
    set load {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set start [[$driver getBBox] xCenter]
    set end [[$load getBBox] xCenter]
    set lane_y [expr {($lane_row + $bit % $lane_rows) * $row_height}]
    set shift [expr {($end >= $start ? 1 : -1) * ($bit / $lane_rows) * $column_pitch}]
    set steps [expr {max(1, int(round(abs($end - $start) / double($spacing($reach)))))}]

    set chain {}
    if {[is_tile [$driver getInst]] && $lane_y - $edge_row * $row_height > $edge_rise} {
      lappend chain [list $edge_buffer $start [expr {($edge_row + $bit % 6) * $row_height}]]
    }
    for {set step 0} {$step < $steps} {incr step} {
      lappend chain [list $buffer($reach) [expr {$start + $step * ($end - $start) / $steps + $shift}] $lane_y]
    }

    # the net keeps the driver, and each repeater drives the next
    set name [string map {[ _ ] _ \\ {} . _} [$net getName]]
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
    incr repeater_count($reach) [llength $chain]
    incr repeaters [llength $chain]
    incr wire
  }
}

# configuration pipeline
# Stage s of the pipeline to a tile stands (s + 1) / 4 of the way from the
# register block's centre to the tile's configuration pins, and stage s of the
# pipeline from the tile as far from the tile, so each hop is about a quarter
# of the distance. The stages to the tiles take the upper half of the rows
# under the top edge, those from the tiles the lower half.
lassign [register_block_box] x1 y1 x2 y2
set origin [expr {($x1 + $x2) / 2}]
array set config_pins {}
foreach inst $tile_list {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^(arb_enable|hold|idle|nack_count)} [[$iterm getMTerm] getName]]} {
      incr sum [[$iterm getBBox] xCenter]
      incr count
    }
  }
  set config_pins([tile_index $inst]) [expr {$sum / $count}]
}
array set config_stages {}
set config_flops [config_stage_flops]
foreach item $config_flops {
  lassign $item tile direction stage flop
  lappend config_stages($tile,$direction,$stage) $flop
}
set depth 0
foreach item $config_flops {
  set depth [expr {max($depth, [lindex $item 2] + 1)}]
}
set band_rows [expr {$config_rows / 2}]
foreach group [lsort -dictionary [array names config_stages]] {
  lassign [split $group ,] tile direction stage
  set share [expr {($stage + 1.0) / ($depth + 1)}]
  if {$direction eq "to"} {
    set x [expr {$origin + $share * ($config_pins($tile) - $origin)}]
    set first_row [expr {$top_row - $band_rows}]
  } else {
    set x [expr {$config_pins($tile) + $share * ($origin - $config_pins($tile))}]
    set first_row [expr {$top_row - 2 * $band_rows}]
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $config_stages($group)]
  set bits {}
  set pitch 0
  foreach flop $flops {
    set cells [list $flop]
    foreach net [lrange [lindex [follow_wire [stage_output $flop]] 0] 1 end] {
      lappend cells [[$net getFirstOutput] getInst]
    }
    set bit_width $stage_gap
    foreach inst $cells {
      incr bit_width [[$inst getMaster] getWidth]
    }
    set pitch [expr {max($pitch, $bit_width)}]
    lappend bits $cells
  }
  set columns [expr {([llength $bits] + $band_rows - 1) / $band_rows}]
  set left [expr {int($x) - $columns * $pitch / 2}]
  set bit 0
  foreach cells $bits {
    set cell_x [expr {$left + ($bit / $band_rows) * $pitch}]
    foreach inst $cells {
      place_at $inst $cell_x [expr {($first_row + $bit % $band_rows) * $row_height}]
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr bit
  }
  puts [format "configuration stage %s: %d bits at %.1f um" $group $bit [microns [expr {int($x)}]]]
}
puts "configuration pipeline: [llength $config_flops] flops in [array size config_stages] stages of [expr {$depth}] a tile and direction"

# Global placement keeps the spine's cells where they stand.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_tile $inst]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

foreach reach {3 2 1} {
  puts "reach $reach: $repeater_count($reach) repeaters, $buffer($reach) every [microns $spacing($reach)] um"
}
puts "repeaters: $repeaters"

write_stage $build/3_1_spine.odb
