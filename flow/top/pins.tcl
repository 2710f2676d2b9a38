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

# APB and test pins on the left edge, centred on the spine
# APB pins on the top edge, left of clk and rst_n
# The placer puts the APB and configuration blocks in the middle of the strip,
# where the configuration block reaches every tile. From APB pins on the left
# edge, presetn then took 14 repeaters to its synchronizer at x = 832 um and
# missed its bound by 55.8 ps (top-r6), so the APB pins enter at the top edge
# beside the clock.
set apb {pclk presetn apb_psel apb_penable apb_pwrite}
foreach {name width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb "$name\[$bit\]"
  }
}
lappend apb apb_pready apb_pslverr

# test pins on the left edge, centred on the spine, but for the scan pins of
# the top's own two chains, which enter at the top edge right of rst_n, beside
# the register block that holds most of their flops
set left {test_mode scan_en}
foreach name {scan_in scan_out} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend left "$name\[$bit\]"
  }
}
set own_scan {{scan_in[32]} {scan_out[32]} {scan_in[33]} {scan_out[33]}}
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
  add_pin $bterm $m4 [$die xMin] [expr {$y - $half_width}] [expr {[$die xMin] + $depth}] [expr {$y + $half_width}]
  incr y $step
}
puts "left edge: [llength $left] pins, [microns [expr {$step * [llength $left]}]] um"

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
# The APB pins run leftwards from clk, clear of the M5 supply straps, which
# stand every 5.4 um from 2.46 um into the core (pdn.tcl).
set strap_first [expr {[[$block getCoreArea] xMin] + [dbu 2.46]}]
set strap_pitch [dbu 5.4]
set strap_clear [dbu 0.3]
set x [expr {$middle - 10 * $m5_pitch}]
foreach name [lreverse $apb] {
  while {1} {
    set offset [expr {($x - $strap_first) % $strap_pitch}]
    if {$offset > $strap_clear && $strap_pitch - $offset > $strap_clear} {
      break
    }
    incr x [expr {-$m5_pitch}]
  }
  set bterm [$block findBTerm $name]
  add_pin $bterm $m5 [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] [expr {$x + $half_width}] [$die yMax]
  incr x [expr {-10 * $m5_pitch}]
}
puts "top edge: [llength $apb] APB pins from [microns $x] um"
set x [expr {$middle + 20 * $m5_pitch}]
foreach name $own_scan {
  while {1} {
    set offset [expr {($x - $strap_first) % $strap_pitch}]
    if {$offset > $strap_clear && $strap_pitch - $offset > $strap_clear} {
      break
    }
    incr x $m5_pitch
  }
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
