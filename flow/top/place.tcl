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
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -skip_io -density 0.6 -bin_grid_count 128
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
