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

set held {}
foreach inst [$block getInsts] {
  if {[string match spine_* [$inst getName]]} {
    lappend held $inst
  }
}

# constant outputs
# The RTL ties scan_out[32] and scan_out[33] low until chains 32 and 33 are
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
# The repeaters keep their lanes while the top's own logic is placed around
# them, and are legalized with it afterwards.
# register block
# The APB block and the configuration block's registers (all but the nack
# counters' adder stages, which sit by their tile pairs) are steered into one
# region beside the APB pins. Left free, the placer spread the configuration
# enables from x = 700 to 1,270 um towards the tiles that read them, and the
# request's decode into them then missed its one-period bound by 287.5 ps
# (top-r6 sign-off; -588 ps at global route in the top-r8 trial). The region
# steers global placement only.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_apb.* $name] || ([string match u_config.* $name] && ![string match u_config.g_counter* $name])} {
    lappend members $inst
  }
}
set region [odb::dbRegion_create $block register_block]
set box [list [expr {$centre - [dbu [expr {$register_block_width / 2.0}]]}] \
  [expr {[$core yMax] - [dbu $register_block_height]}] \
  [expr {$centre + [dbu [expr {$register_block_width / 2.0}]]}] [$core yMax]]
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region register_block]
foreach inst $members {
  $group addInst $inst
}
puts [format "region register_block: %d registers in %.1f %.1f %.1f %.1f um" [llength $members] \
  {*}[lmap value $box {microns $value}]]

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
# held low again here rather than repaired to the main clock.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# buffers from repair join the supplies
global_connect

write_stage $build/3_place.odb
