source flow/common/session.tcl
source flow/top/settings.tcl
set odb $build/3_5_scan_stitch.odb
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
# they feed. clk and rst_n stand at the middle of the top edge, and the APB
# pins and every test pin, the scan pins of all 36 chains among them, on the
# left edge.
set left_names {test_mode scan_en pclk presetn}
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
  } elseif {[regexp {^(scan_in|scan_out|apb_)} $name] || $name in $left_names} {
    set expected left
  } elseif {$name in {clk rst_n}} {
    set expected top
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2}]]) > 5.0} {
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
check "top edge middle" [expr {![llength $middle_miss]}] "clk and rst_n within 5 um of the middle; wrong: [lrange $middle_miss 0 4]"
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
# The top's own chains 32 to 35 run from scan_in to scan_out through its scan
# flops, each flop's QN into the next one's SI, and the last through the gate
# with scan_en. Chains 32 to 34 hold the clk flops in about equal parts,
# chain 35 the pclk flops, and every scan flop is on one chain. No chain is
# longer than the tile's longest, from the tile's scan report.
array set chain_clock {32 clk 33 clk 34 clk 35 pclk}
set tile_report "(TILE_BUILD not set)"
set tile_longest 0
if {[info exists ::env(TILE_BUILD)]} {
  set tile_report $::env(TILE_BUILD)/reports/scan_chains.txt
}
if {[file exists $tile_report]} {
  foreach line [split [read [open $tile_report]] "\n"] {
    if {[regexp {^chain \d+ .* length (\d+)$} $line -> length]} {
      set tile_longest [expr {max($tile_longest, $length)}]
    }
  }
}
check "tile chain length" [expr {$tile_longest > 0}] "longest $tile_longest flops in $tile_report"

# the pins that a net reaches, through buffers (hold buffers on a shift path)
proc reached {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins {*}[reached [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins $bterm
  }
  return $pins
}

set on_chain {}
set lengths {}
foreach chain [lsort -integer [array names chain_clock]] {
  set clock_net [[$block findBTerm $chain_clock($chain)] getNet]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set wrong_clock 0
  set ended 0
  set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
  while {$net ne "NULL" && $length < 100000} {
    set next "NULL"
    foreach pin [reached $net] {
      if {[string match *BTerm* $pin]} {
        continue
      }
      set inst [$pin getInst]
      if {[$inst getName] eq "scan_out_gate_$chain"} {
        set ended [expr {[lsearch -exact [reached [[$inst findITerm Y] getNet]] $out_term] >= 0}]
      } elseif {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr length
        lappend on_chain [$inst getName]
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
          incr wrong_clock
        }
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  lappend lengths $length
  check "chain $chain" [expr {$ended && $length > 0 && !$wrong_clock && ($tile_longest == 0 || $length <= $tile_longest)}] \
    "$length flops on $chain_clock($chain), $wrong_clock on another clock, [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
}
set main_lengths [lrange $lengths 0 2]
set spread [expr {[tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths]}]
check "chains 32 to 34" [expr {$spread <= 0.05 * [tcl::mathfunc::max {*}$main_lengths]}] "lengths [join $main_lengths {, }], within 5%"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set unique [llength [lsort -unique $on_chain]]
check "scan flops on chains" [expr {$unique == $scan_flops && $unique == [llength $on_chain]}] \
  "$unique of $scan_flops scan flops, [expr {[llength $on_chain] - $unique}] on two chains"

puts "top floorplan check of $odb: $misses misses"
if {$misses} {
  exit 1
}
