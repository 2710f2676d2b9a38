source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_1_spine.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# one tie cell for each tied pin, placed next to it
set flavour [lindex [asap7_flavours] 0]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$flavour H TIELOx1_ASAP7_75t_$flavour L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# port buffers
# Core and bank ports lie on their tile pins and get no buffer. scan_en and
# test_mode are left free until setup repair, so that their ports are buffered
# and their nets repaired like the others.
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach bterm [$block getBTerms] {
  if {[regexp {^(core|bank)_} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
buffer_ports

# the spine's repeaters, link stages and configuration pipeline, which
# spine.tcl placed
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![is_tile $inst]} {
    lappend held $inst
  }
}

# constant outputs
# The RTL ties the scan outputs of the top's own chains low until they are
# stitched. Repair leaves a constant net alone, so their tie cell and buffer
# are placed at the pin rather than wherever their other loads pull them.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set driver [[$bterm getNet] getFirstOutput]] eq "NULL"} {
    continue
  }
  set chain {}
  while {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
      set chain {}
      break
    }
    lappend chain $inst
    set driver [[$input getNet] getFirstOutput]
  }
  if {![llength $chain] || $driver eq "NULL"} {
    continue
  }
  lappend chain [$driver getInst]
  set pin [$bterm getBBox]
  foreach inst $chain {
    $inst setLocation [expr {max([$pin xMax], [[$block getCoreArea] xMin])}] [$pin yMin]
    lappend held $inst
  }
}

# global placement
# The spine's cells keep their places while the top's own logic is placed
# around them, and are legalized with it afterwards.

# register block
# The APB block and the configuration block, with both ends of the register
# crossing and the APB reset synchronizer, are steered into one region at the
# left end of the spine beside the APB pins. Left free, the placer spread the
# configuration enables from x = 700 to 1,270 um towards the tiles that read
# them, and the request's decode into them then missed its one-period bound by
# 287.5 ps (top-r6 sign-off). The region steers global placement only.
set members {}
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] || [string match u_config.* [$inst getName]]} {
    lappend members $inst
  }
}
set box [register_block_box]
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region register_block]
foreach inst $members {
  $group addInst $inst
}
puts [format "region register_block: %d cells in %.1f %.1f %.1f %.1f um" [llength $members] \
  {*}[lmap value $box {microns $value}]]

# main reset
# Stage A of the main reset drives all eight tiles' reset pins, whose budget
# is half a period, and every link stage's and pipeline stage's copy of stage
# B, so it stands with the reset synchronizer under the rst_n pin, at the
# middle of the strip. Left free, both followed the register block to the
# left end, and tile 7's reset pin missed by 410.7 ps after the tree (run
# icn_top9b).
set core [$block getCoreArea]
set tile_top [[[lindex [tiles] 0] getBBox] yMax]
set reset_y [expr {(($tile_top + [$core yMax]) / 2 / [dbu 0.27]) * [dbu 0.27]}]
set reset_x [[[$block findBTerm rst_n] getBBox] xCenter]
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] || [string match {reset_a_q*} [$inst getName]]} {
    $inst setLocation [expr {($reset_x / [dbu 0.054]) * [dbu 0.054]}] $reset_y
    $inst setPlacementStatus PLACED
    lappend held $inst
    puts "[$inst getName] at [microns $reset_x] [microns $reset_y] um"
    incr reset_x [dbu 2.0]
  }
}

# seed positions
# The fixed spine leaves global placement almost no overflow to spread, so it
# stopped after its first iteration with every free cell still at the core's
# centre, and the register block's decode stood 900 um from its registers
# (-935 ps into the enables, trial on the new RTL). Each free cell starts at
# the mean of its placed neighbours instead, over 20 passes. Nets of more
# than 32 pins (clock, resets, scan enable) pull nowhere.
array set seed {}
set free {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set seed($inst) [$inst getLocation]
  } elseif {![[$inst getMaster] isBlock]} {
    lappend free $inst
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $free {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [info exists seed($peer)]} {
          lassign $seed($peer) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count} {
      set seed($inst) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
set seeded 0
foreach inst $free {
  if {[info exists seed($inst)]} {
    $inst setLocation {*}$seed($inst)
    $inst setPlacementStatus PLACED
    incr seeded
  }
}
puts "seeded: $seeded of [llength $free] free cells"

foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -skip_io -density 0.6 -bin_grid_count 128
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# repair
# Wires are estimated on the spine's upper layers, which the links use over
# most of their length.
set_wire_rc -signal -layers {M4 M5 M6}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair in the functional mode
# scan_en and test_mode reach every scan flop and tile across the strip, and
# their paths are timed at the shift clock's 10 ns in sign-off, so they are
# held low again here rather than repaired to the main clock. Repair removes
# no buffers, which took 592 of the spine's repeaters out of their lanes
# (trial on the new RTL).
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp -skip_buffer_removal
detailed_placement
check_placement

# buffers from repair join the supplies
global_connect

write_stage $build/3_place.odb
