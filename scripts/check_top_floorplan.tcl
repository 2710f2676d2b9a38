source flow/common/session.tcl
source flow/top/settings.tcl
set odb $build/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
open_top $odb

set misses 0
proc check {name pass detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$pass ? "ok" : "MISS"}] $name $detail]
  if {!$pass} {
    incr misses
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# flow settings
check "setting layers" [expr {[layer_number $min_routing_layer] >= 1 && [layer_number $max_routing_layer] <= 7}] \
  "$min_routing_layer to $max_routing_layer, target within M1 to M7"

# tiles
# Eight tiles stand in index order along the bottom edge, at the set rise, long
# edges horizontal, with channels of at most 10 um.
set tile_list [tiles]
set previous_right ""
set order_ok 1
set flush_ok 1
set orient_ok 1
set fixed_ok 1
set widest 0.0
set narrowest 1e9
foreach inst $tile_list {
  set box [$inst getBBox]
  if {[$box yMin] != [$die yMin] + [dbu $tile_rise]} {
    set flush_ok 0
  }
  if {[$inst getOrient] ne "R0" || [$box getDX] <= [$box getDY]} {
    set orient_ok 0
  }
  if {![$inst isFixed]} {
    set fixed_ok 0
  }
  if {$previous_right ne ""} {
    set channel [microns [expr {[$box xMin] - $previous_right}]]
    if {$channel < 0} {
      set order_ok 0
    }
    set widest [expr {max($widest, $channel)}]
    set narrowest [expr {min($narrowest, $channel)}]
  }
  set previous_right [$box xMax]
}
check "tile count" [expr {[llength $tile_list] == 8}] "[llength $tile_list] tiles"
check "tile order" $order_ok "index order from left to right"
check "tiles on bottom edge" $flush_ok "$tile_rise um above the die's bottom edge"
check "tile orientation" $orient_ok "R0, long edges horizontal"
check "tiles fixed" $fixed_ok "placement status fixed"
check "channels" [expr {$widest <= 10.0 && $narrowest > 0.0}] [format "%.3f to %.3f um, limit 10 um" $narrowest $widest]

# keep-outs
# No cell stands on a tile, in a channel, or in the row halo above the tiles'
# link pins.
set keepout_top [expr {[[[lindex $tile_list 0] getBBox] yMax] + [dbu 1.08]}]
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icn_tile"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[[$inst getBBox] yMin] < $keepout_top} {
    lappend intruders [$inst getName]
  }
}
check "placed" [expr {$unplaced == 0}] "$unplaced cells not placed"
check "keep-outs" [expr {![llength $intruders]}] "[llength $intruders] cells below the spine rows: [lrange $intruders 0 2]"

# pins
# Core and bank ports land on the bottom edge exactly under the tile pin that
# they feed. Test pins sit on the left edge; clk and rst_n at the middle of the
# top edge, and the APB pins and the top's own scan pins (chains 32 and 33)
# beside them within 50 um.
set left_names {test_mode scan_en}
set wrong_side {}
set off_tile {}
set wrong_layer {}
set middle_miss {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > 7} {
    lappend wrong_layer $name
  }
  if {[$box yMin] == [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set side top
  } elseif {[$box xMin] == [$die xMin]} {
    set side left
  } else {
    set side right
  }
  if {[regexp {^(core|bank)_} $name]} {
    set expected bottom
    set landed 0
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [$iterm getBBox]
      if {[[[$iterm getInst] getMaster] getName] eq "icn_tile" && [$pin xMin] == [$box xMin] && [$pin xMax] == [$box xMax]} {
        set landed 1
      }
    }
    if {!$landed} {
      lappend off_tile $name
    }
  } elseif {[regexp {^scan_(in|out)\[3[23]\]$} $name]} {
    set expected top
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2}]]) > 50.0} {
      lappend middle_miss $name
    }
  } elseif {[regexp {^(scan_in|scan_out)} $name] || $name in $left_names} {
    set expected left
  } elseif {$name in {clk rst_n}} {
    set expected top
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2}]]) > 5.0} {
      lappend middle_miss $name
    }
  } elseif {[regexp {^apb_} $name] || $name in {pclk presetn}} {
    set expected top
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2}]]) > 50.0} {
      lappend middle_miss $name
    }
  } else {
    set expected none
  }
  if {$side ne $expected} {
    lappend wrong_side $name
  }
}
check "pin sides" [expr {![llength $wrong_side]}] "wrong: [lrange $wrong_side 0 4]"
check "pins on tile pins" [expr {![llength $off_tile]}] "[llength $off_tile] core and bank pins off their tile pin"
check "top edge middle" [expr {![llength $middle_miss]}] "clk and rst_n within 5 um of the middle, APB within 50 um; wrong: [lrange $middle_miss 0 4]"
check "pin layers" [expr {![llength $wrong_layer]}] "M1 to M7; wrong: [lrange $wrong_layer 0 4]"

# supply layers
# M8 and M9 carry the supply mesh under the bumps, joined to the tiles through
# M7. Signal wires are not routed yet at this stage.
set grid_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set mesh_ok [expr {[dict exists $grid_layers M7] && [dict exists $grid_layers M8] && [dict exists $grid_layers M9]}]
check "grid layers" $mesh_ok "[lsort [dict keys $grid_layers]]"

# scan
# Chains 32 and 33 are stitched after placement, so only their absence is noted.
puts "note chains                   not stitched yet, chain count and order not checked"

puts "top floorplan check of $odb: $misses misses"
if {$misses} {
  exit 1
}
