source flow/common/session.tcl
source flow/tile/settings.tcl
set odb $build/3_4_scan_stitch.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
open_stage $odb $sdc

set misses 0
proc check {name pass detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$pass ? "ok" : "MISS"}] $name $detail]
  if {!$pass} {
    incr misses
  }
}

set tech [[ord::get_db] getTech]
proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# flow settings
# The setting starts the floorplan below 52% so that the final tile, with its
# tree, hold cells and repair, lands within 5 points of it (the targets script
# judges the final figure).
check "setting utilization" [expr {abs($utilization - 0.52) <= 0.05}] "$utilization, target 0.52 within 0.05"
check "setting aspect" [expr {$aspect_ratio >= 4.0 && $aspect_ratio <= 6.0}] "$aspect_ratio, target 4 to 6"
check "setting layers" [expr {[layer_number $min_routing_layer] >= 1 && [layer_number $min_clock_layer] >= 1 \
  && [layer_number $max_routing_layer] <= 6}] "$min_routing_layer ($min_clock_layer for clocks) to $max_routing_layer, target within M1 to M6"
check "setting pin layer" [expr {[layer_number $pin_layer] <= 6}] $pin_layer

# outline and utilization
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set used [expr {100.0 * $cell_area / $core_area}]
check "placed" [expr {$unplaced == 0}] "$unplaced cells not placed"
check "utilization" [expr {abs($used - 52.0) <= 5.0}] [format "%.1f%%, target 52%% within 5 points" $used]
check "aspect" [expr {$die_width / $die_height >= 4.0 && $die_width / $die_height <= 6.0}] \
  [format "%.3f x %.3f um, %.2f:1, long edge horizontal" $die_width $die_height [expr {$die_width / $die_height}]]

# pins
# Core and bank ports sit on the bottom edge in the clusters' order (core port
# i, then bank port i, each signal in the port table's order, bit 0 first), and
# every other pin on the top edge, with clk at its middle.
set width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr width $bus
  }
}
set expected {}
for {set port 0} {$port < 8} {incr port} {
  foreach name {core_req_valid core_req_ready core_req_write core_req_addr core_req_wdata core_req_strb core_req_tag
                core_rsp_valid core_rsp_rdata core_rsp_tag
                bank_req_valid bank_req_write bank_req_addr bank_req_wdata bank_req_strb bank_req_source bank_req_tag
                bank_rsp_rdata} {
    set size [expr {[dict get $width $name] / 8}]
    for {set bit 0} {$bit < $size} {incr bit} {
      lappend expected [format {%s[%d]} $name [expr {$port * $size + $bit}]]
    }
  }
}
set bottom {}
set top {}
set wrong_side {}
set wrong_layer {}
set clock_x 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[layer_number [[$box getTechLayer] getName]] > 6} {
    lappend wrong_layer $name
  }
  if {[$box yMin] == [$die yMin]} {
    set side bottom
    lappend bottom [list $x $name]
  } elseif {[$box yMax] == [$die yMax]} {
    set side top
    lappend top [list $x $name]
  } else {
    set side other
  }
  set cluster [regexp {^(core|bank)_} $name]
  if {($cluster && $side ne "bottom") || (!$cluster && $side ne "top")} {
    lappend wrong_side $name
  }
  if {$cluster && [[$box getTechLayer] getName] ne $pin_layer} {
    lappend wrong_layer $name
  }
  if {$name eq "clk"} {
    set clock_x $x
  }
}
set order {}
foreach pin [lsort -real -index 0 $bottom] {
  lappend order [lindex $pin 1]
}
check "pin sides" [expr {![llength $wrong_side]}] "[llength $bottom] bottom, [llength $top] top, wrong: [lrange $wrong_side 0 4]"
check "pin order" [expr {$order eq $expected}] "bottom edge against the clusters' order of [llength $expected] pins"
check "pin layers" [expr {![llength $wrong_layer]}] "wrong: [lrange $wrong_layer 0 4]"
check "clock pin" [expr {abs($clock_x - $die_width / 2.0) <= 0.5}] [format "clk at %.3f um of %.3f" $clock_x $die_width]

# power grid layers
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest 0
foreach layer [dict keys $grid_layers] {
  set highest [expr {max($highest, [layer_number $layer])}]
}
check "grid layers" [expr {$highest > 0 && $highest <= 6}] "[lsort [dict keys $grid_layers]]"

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
check "supply pins" [expr {$loose == 0}] "$loose supply pins without their supply net"

# scan
# The tile has no synchronizers, so every flip-flop must be a scan flop.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
check "scan flops" [expr {$flops > 0 && ![llength $plain]}] "$flops flops, [llength $plain] without scan: [lrange $plain 0 2]"

# chains
# Before repair each scan_in reaches its scan_out through its input buffer,
# then SI and QN alone, and from the last register through the AND with the
# scan enable and the port buffer. Every scan flop lies on exactly one chain, and the chains are of
# equal length but for the last.
set lengths {}
set visited 0
for {set chain 0} {[set in_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net [$in_term getNet]
  set length 0
  set broken 1
  set tail 0
  while {$net ne "NULL" && $length <= $flops} {
    if {$net eq $out_net} {
      set broken 0
      break
    }
    # after the last register: the AND with the scan enable, then the port
    # buffers
    set next NULL
    set step 1
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$name eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm QN] getNet]
      } elseif {$name eq "A" && ([string match scan_out_gate_* [$inst getName]] \
        || [string match scan_in_buffer_* [$inst getName]] \
        || ($tail && [string match BUF* [[$inst getMaster] getName]]))} {
        set next [[$inst findITerm Y] getNet]
        set step 0
      }
    }
    set tail [expr {!$step}]
    set net $next
    incr length $step
  }
  lappend lengths [expr {$broken ? -1 : $length}]
}
set stitched [expr {[tcl::mathop::+ 0 {*}$lengths]}]
check "scan chains" [expr {[llength $lengths] == 4 && -1 ni $lengths && $stitched == $flops \
  && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] < [llength $lengths]}] \
  "lengths $lengths (-1 broken), $stitched of $flops scan flops, target 4 chains"

puts "floorplan check of $odb: $misses misses"
if {$misses} {
  exit 1
}
