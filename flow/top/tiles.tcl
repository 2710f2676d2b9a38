source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_1_floorplan.odb

# tiles in index order along the bottom edge
set tile_list [tiles]
set tile_width [[[lindex $tile_list 0] getMaster] getWidth]
set tile_height [[[lindex $tile_list 0] getMaster] getHeight]
set die_width [[[ord::get_db_block] getDieArea] xMax]
set tile_count [llength $tile_list]
set channel [expr {($die_width - $tile_count * $tile_width) / ($tile_count - 1)}]
set x 0
foreach inst $tile_list {
  $inst setOrient R0
  $inst setLocation $x [dbu $tile_rise]
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: tile [tile_index $inst] at [microns $x] $tile_rise"
  incr x [expr {$tile_width + $channel}]
}

# rows and taps
# The halo removes the rows of the channels, which carry wires only, and
# keeps cells off the tiles' top edge, where the link pins are reached.
set halo_x [expr {[microns $channel] / 2.0}]
set tap TAPCELL_ASAP7_75t_[lindex [asap7_flavours] 0]
tapcell \
  -distance 25 \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $halo_x \
  -halo_width_y 1.08

write_stage $build/2_2_tiles.odb
