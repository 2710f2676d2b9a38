source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/2_4_pdn.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The flow leaves scan_en free, so that its port is buffered and shift paths
# are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# port buffers
buffer_ports

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set middle [expr {($core_left + $core_right) / 2.0}]

proc leaves {module} {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    lappend insts {*}[leaves [$child getMaster]]
  }
  return $insts
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# cluster c lies under the pins from core_req_valid[c] to bank_rsp_rdata[32c+31]
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set cluster_edges [list $core_left]
for {set cluster 1} {$cluster < 8} {incr cluster} {
  set last [pin_x [format {bank_rsp_rdata[%d]} [expr {32 * $cluster - 1}]]]
  set first [pin_x [format {core_req_valid[%d]} $cluster]]
  lappend cluster_edges [expr {($last + $first) / 2.0}]
}
lappend cluster_edges $core_right

# unit groups
# Core and bank ports go under their cluster's pins, stage-1 and stage-3
# switches in the middle rows, and stage-2 switches with the link registers
# along the top edge, each on the half of its local switch.
set group_of {}
foreach child [[$block getTopModule] getChildren] {
  set name [string map {\\ {}} [$child getName]]
  if {![regexp {^icn_[a-z_]+[a-z]} [[$child getMaster] getName] type]} {
    continue
  }
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend indices $index
  }
  set first [lindex $indices 0]
  switch -- $type {
    icn_core_port {
      set key [list bottom $first]
    }
    icn_bank_port {
      set key [list bottom [expr {[llength $indices] > 1 ? 4 * $first + [lindex $indices 1] : $first}]]
    }
    icn_req_switch -
    icn_rsp_switch {
      regexp {stage(\d)} $name -> stage
      set key [list [expr {$stage == 2 ? "top" : "middle"}] $first]
    }
    icn_request_reg -
    icn_response_reg -
    icn_link_stage {
      set key [list top $first]
    }
    default {
      continue
    }
  }
  foreach inst [leaves [$child getMaster]] {
    dict set group_of $inst $key
  }
}

# Cells next to a pin follow it. Port buffers and the tile's own registers join
# the group under their pin. The registers that take or drive a link pin, with
# the buffers and inverters between them and the pin, go to a strip of rows
# along the top edge, in the stretch of the edge that holds their pin: the
# link's 140 ps inside the tile leave no room for wire once the clock's skew
# and variation are counted (tile-r2: a link input register 100 um from its
# pin missed setup by 21 ps behind a 62 ps port buffer).
proc passes {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc pin_cells {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] in {D QN}} {
        lappend found $inst
      }
    } elseif {[passes $inst] && $depth > 0} {
      lappend found $inst
      foreach next [$inst getITerms] {
        if {[$next getIoType] ne $direction && [$next getNet] ne "NULL" && ![[$next getNet] isSpecial]} {
          lappend found {*}[pin_cells [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set link [regexp {^(long|short)_} [$bterm getName]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {[ord::dbu_to_microns [$box yMin]] < $core_bottom} {
    set cluster 0
    while {$cluster < 7 && $x > [lindex $cluster_edges [expr {$cluster + 1}]]} {
      incr cluster
    }
    set key [list bottom $cluster]
  } elseif {$link} {
    set key [list link [expr {min($link_bins - 1, int(($x - $core_left) * $link_bins / $core_width))}]]
  } else {
    set key [list top [expr {$x < $middle ? 0 : 1}]]
  }
  foreach inst [pin_cells $net [expr {$output ? "OUTPUT" : "INPUT"}] 3] {
    if {$link || (![dict exists $group_of $inst] && [passes $inst])} {
      dict set group_of $inst $key
    }
  }
}
set members {}
dict for {inst key} $group_of {
  dict lappend members $key $inst
}

# band heights
# The bands share the core by their cells' area, apart from two narrow
# channels between them for the tile's own logic and the buffers that global
# placement adds, which belong to no group.
set row_height 0.27
set channel [expr {$channel_rows * $row_height}]
set band_area {}
foreach band {bottom middle top link} {
  dict set band_area $band 0.0
}
dict for {key insts} $members {
  dict set band_area [lindex $key 0] [expr {[dict get $band_area [lindex $key 0]] + [cell_area $insts]}]
}
set total_area [tcl::mathop::+ {*}[dict values $band_area]]
set free_rows [expr {round(($core_top - $core_bottom) / $row_height) - 2 * $channel_rows}]
set band_height {}
foreach band {bottom middle top link} {
  dict set band_height $band [expr {$row_height * floor($free_rows * [dict get $band_area $band] / $total_area)}]
}
set band_bottom [dict create \
  bottom $core_bottom \
  middle [expr {$core_bottom + [dict get $band_height bottom] + $channel}] \
  top [expr {$core_top - [dict get $band_height link] - [dict get $band_height top]}] \
  link [expr {$core_top - [dict get $band_height link]}]]
puts [format "bands: bottom %.2f um, middle %.2f um, top %.2f um, link %.2f um, channels %.2f um, band density %.2f" \
  [dict get $band_height bottom] [dict get $band_height middle] [dict get $band_height top] [dict get $band_height link] $channel \
  [expr {$total_area / ($core_right - $core_left) / [tcl::mathop::+ {*}[dict values $band_height]]}]]

# regions
set site_width 0.054
dict for {key insts} $members {
  lassign $key band index
  if {$band eq "bottom"} {
    set left [lindex $cluster_edges $index]
    set right [lindex $cluster_edges [expr {$index + 1}]]
  } elseif {$band eq "link"} {
    set left [expr {$core_left + $index * $core_width / $link_bins}]
    set right [expr {$core_left + ($index + 1) * $core_width / $link_bins}]
  } else {
    set left [expr {$index == 0 ? $core_left : $middle}]
    set right [expr {$index == 0 ? $middle : $core_right}]
  }
  set left [expr {$site_width * round($left / $site_width)}]
  set right [expr {$site_width * round($right / $site_width)}]
  set bottom [dict get $band_bottom $band]
  set top [expr {$bottom + [dict get $band_height $band]}]
  set name ${band}_$index
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] $left $bottom $right $top]
}

global_placement -timing_driven -density $placement_density

# The regions steer global placement only. They are removed before repair and
# legalization, so that repair, clock and hold buffers can sit by their loads.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
# buffers from repair join the supplies
global_connect

write_stage $build/3_3_gpl.odb
