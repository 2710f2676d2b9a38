source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_2_tiles.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set tile_top [[[lindex [tiles] 0] getBBox] yMax]

proc add_pin {bterm layer x1 y1 x2 y2} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# core and bank ports
# Each port lies under the tile pin that it feeds, with the same shape, so the
# clusters' order along the edge is the tiles' own.
set bottom 0
foreach bterm [$block getBTerms] {
  if {![string match {core_*} [$bterm getName]] && ![string match {bank_*} [$bterm getName]]} {
    continue
  }
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  if {[[[$iterm getInst] getMaster] getName] ne "icn_tile"} {
    error "[$bterm getName] does not reach a tile pin"
  }
  lassign [[$iterm getInst] getLocation] x y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] != 0} {
        error "[$iterm getName] is not on the tile's bottom edge"
      }
      add_pin $bterm [$shape getTechLayer] [expr {$x + [$shape xMin]}] [$die yMin] \
        [expr {$x + [$shape xMax]}] [expr {[$die yMin] + [$shape yMax]}]
    }
  }
  incr bottom
}
puts "bottom edge: $bottom pins under the tile pins"

# APB and test pins on the left edge
# The APB block and both ends of the register crossing stand in a region at
# the left end of the spine (place.tcl), and the configuration reaches the
# tiles through the pipeline along the spine, so the APB pins and every test
# pin enter at the left short edge, centred on the spine. From the bottom up
# come the tiles' scan pins, the test mode and scan enable, the scan pins of
# the top's own chains, then pclk, presetn and the APB port.
set left {}
foreach name {scan_in scan_out} {
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend left "$name\[$chain\]"
  }
}
lappend left test_mode scan_en
set chain 32
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  lappend left "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
lappend left pclk presetn apb_psel apb_penable apb_pwrite
foreach name {apb_paddr apb_pwdata apb_prdata} {
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend left "$name\[$bit\]"
  }
}
lappend left apb_pready apb_pslverr

set m4 [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set step [expr {10 * $m4_pitch}]
set spine_middle [expr {($tile_top + [$die yMax]) / 2}]
set y [expr {$spine_middle - [llength $left] * $step / 2}]
set y [expr {($y / $m4_pitch) * $m4_pitch + [dbu 0.012]}]
set half_width [expr {[$m4 getWidth] / 2}]
set depth [dbu 0.2]
foreach name $left {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  add_pin $bterm $m4 [$die xMin] [expr {$y - $half_width}] [expr {[$die xMin] + $depth}] [expr {$y + $half_width}]
  incr y $step
}
puts "left edge: [llength $left] pins, [microns [expr {$step * [llength $left]}]] um, up to [microns $y] um"
if {$y > [$die yMax] - $step} {
  error "the left edge's pins reach past the die's top edge"
}

# clk and rst_n at the middle of the top edge
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set half_width [expr {[$m5 getWidth] / 2}]
set middle [expr {(([$die xMax] / 2) / $m5_pitch) * $m5_pitch + [dbu 0.012]}]
set x $middle
foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  add_pin $bterm $m5 [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] [expr {$x + $half_width}] [$die yMax]
  puts "top edge: $name at [microns $x]"
  incr x [expr {10 * $m5_pitch}]
}

# every port placed
set missing 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port: [$bterm getName]"
    incr missing
  }
}
if {$missing > 0} {
  error "$missing ports have no pin"
}

write_stage $build/2_3_pins.odb
