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

# wires across the centre
# A long link crosses the centre whole or in one of its halves, on either side
# of its register stage, so it counts once either way.
set tile_list [tiles]
set tile_count [llength $tile_list]
set centre [expr {$tile_count / 2}]
array set span_wires {}
set long_wires 0
foreach wire [link_wire_tiles] {
  lassign $wire a b
  set span [expr {abs($a - $b)}]
  if {min($a, $b) < $centre && max($a, $b) >= $centre} {
    incr span_wires($span)
    if {$span >= 4} {
      incr long_wires
    }
  }
}

# spine height
# The four- and six-pitch wires at the centre cut use 60% of the M4 and M6
# tracks, and repeater rows and supply vias take another tenth. The
# configuration pipeline's rows come on top.
set tracks_per_micron [expr {1.0 / 0.048 + 1.0 / 0.064}]
set routed_height [expr {$long_wires / (0.6 * $tracks_per_micron)}]
set row_height [dbu 0.27]
set spine_height [expr {(int(ceil([dbu [expr {1.1 * $routed_height}]] / double($row_height))) + $config_rows) * $row_height}]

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
puts "centre cut, span 4 and more: $long_wires wires, [format %.1f $routed_height] um of M4 and M6 at 60%"
puts "spine: [microns $spine_height] um"
puts "die: [microns $die_width] x [microns $die_height] um"

write_stage $build/2_1_floorplan.odb
