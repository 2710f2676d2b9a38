source flow/common/session.tcl
source flow/top/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $tile_views/icn_tile.lef
read_verilog $build/1_synth.v
link_design icn_top

# A netlist older than the tile's views links with warnings only, and drops
# the pins that it does not know, so every tile pin must be connected.
foreach inst [tiles] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected: the netlist does not match the tile's views"
    }
  }
}

# tile pitch
# Tile origins sit on a common multiple of the M5 track pitch and the site
# width, so that the tiles' pins and rows line up with the top's grid.
set tile_master [[ord::get_db] findMaster icn_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set alignment [dbu 0.432]
set tile_pitch [expr {(($tile_width + [dbu 5.0] + $alignment - 1) / $alignment) * $alignment}]
set channel [expr {$tile_pitch - $tile_width}]

# wires across the centre, for the log
# A long link crosses the centre whole or in one of its halves, on either side
# of its register stage, so it counts once either way.
set tile_list [tiles]
set tile_count [llength $tile_list]
set centre [expr {$tile_count / 2}]
array set span_wires {}
foreach wire [link_wire_tiles] {
  lassign $wire a b
  if {min($a, $b) < $centre && max($a, $b) >= $centre} {
    incr span_wires([expr {abs($a - $b)}])
  }
}

# spine height
# Each link runs in a lane of its own, of its span's rows (settings.tcl), so
# the spine holds the lanes that the links call for (spine_lanes), taken here
# over the links' tile indices: two links that meet at a tile take two lanes.
# Over their pins' extents (spine.tcl) they take no more. Under the lanes lie
# the tiles' keep-out and the repeaters above the tile pins, over them the
# configuration pipeline's rows, and one row of slack.
array set link_pair {}
foreach net [[ord::get_db_block] getNets] {
  set key [short_link_key $net]
  if {$key ne ""} {
    set ends [link_ends $net]
    set link_pair($key) [list [tile_index [[lindex $ends 0] getInst]] [tile_index [[lindex $ends 1] getInst]]]
  }
}
foreach flop [link_stage_flops] {
  set from [lindex [wire_source [$flop findITerm D]] 0]
  if {$from ne ""} {
    set to [lindex [follow_wire [stage_output $flop]] 1]
    set link_pair([long_link_key $flop]) [list [tile_index [$from getInst]] [tile_index [$to getInst]]]
  }
}
set links {}
foreach key [array names link_pair] {
  lassign [lsort -integer $link_pair($key)] a b
  lappend links [list $key [expr {$b - $a}] $a $b]
}
lassign [spine_lanes $links] - span_lanes
set lane_rows 0
foreach {span count} $span_lanes {
  incr lane_rows [expr {$count * $lane_span_rows($span)}]
}
set row_height [dbu 0.27]
set spine_height [expr {($lane_floor_rows + $lane_rows + $config_rows + 1) * $row_height}]

# die
set die_width [expr {$tile_count * $tile_pitch - $channel}]
# One row of margin at the top and bottom keeps the rails and straps that
# pdngen extends past the core's last rows inside the die.
set die_height [expr {[dbu $tile_rise] + $tile_height + $spine_height + $row_height}]
set core [list 0 [microns [expr {[dbu $tile_rise] + $row_height}]] [microns $die_width] [microns [expr {$die_height - $row_height}]]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] -core_area $core
source $platform/openRoad/make_tracks.tcl

puts "tile: [microns $tile_width] x [microns $tile_height] um"
puts "tile pitch: [microns $tile_pitch] um, channel [microns $channel] um"
foreach span [lsort -integer [array names span_wires]] {
  puts "centre cut, span $span: $span_wires($span) wires"
}
puts "links: [array size link_pair]"
foreach {span count} $span_lanes {
  puts "span $span: $count lanes of $lane_span_rows($span) rows"
}
puts "spine: [microns $spine_height] um"
puts "die: [microns $die_width] x [microns $die_height] um"

write_stage $build/2_1_floorplan.odb
