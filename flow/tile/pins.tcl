source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/2_1_floorplan.odb $sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# bus widths
set width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr width $bus
  } else {
    dict set width [$bterm getName] 1
  }
}

# bits of a port field, bit 0 first
proc field {name {index 0} {count 1}} {
  global width
  set size [expr {[dict get $width $name] / $count}]
  if {[dict get $width $name] == 1} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {$bit < $size} {incr bit} {
    lappend bits [format {%s[%d]} $name [expr {$index * $size + $bit}]]
  }
  return $bits
}

# Pins are spread evenly between two x positions, each on its own M5 track.
proc place_row {pins edge left right} {
  global die_height pin_layer pin_size
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $pin_layer]]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$x >= $left && $x <= $right} {
      lappend tracks $x
    }
  }
  set count [llength $pins]
  set step [expr {$count > 1 ? ([llength $tracks] - 1.0) / ($count - 1) : 2.0}]
  set start [expr {([llength $tracks] - 1 - $step * ($count - 1)) / 2.0}]
  if {$step < 2.0} {
    error "$count pins need more than the [llength $tracks] tracks between $left and $right um"
  }
  set depth [expr {[lindex $pin_size 1] / 2.0}]
  set y [expr {$edge eq "bottom" ? $depth : $die_height - $depth}]
  set index 0
  foreach pin $pins {
    set x [lindex $tracks [expr {int(round($start + $index * $step))}]]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# bottom edge: core port i, then bank port i
set core_fields {core_req_valid core_req_ready core_req_write core_req_addr core_req_wdata core_req_strb core_req_tag core_rsp_valid core_rsp_rdata core_rsp_tag}
set bank_fields {bank_req_valid bank_req_write bank_req_addr bank_req_wdata bank_req_strb bank_req_source bank_req_tag bank_rsp_rdata}
set bottom {}
for {set port 0} {$port < 8} {incr port} {
  foreach name $core_fields {
    lappend bottom {*}[field $name $port 8]
  }
  foreach name $bank_fields {
    lappend bottom {*}[field $name $port 8]
  }
}
place_row $bottom bottom $corner_keepout [expr {$die_width - $corner_keepout}]

# top edge
# Each half carries the links of one local switch (k = 0 left, 1 right), grouped
# by the tile at the far end: tile XOR 1 (short links), then XOR 2, 4 and 6.
# Control and scan pins sit in the middle around clk.
proc link_group {switch} {
  set pins {}
  foreach index [list [expr {2 * $switch}] [expr {2 * $switch + 1}]] {
    foreach name {short_out_req short_out_ret short_in_req short_in_ret} {
      lappend pins {*}[field $name $index 4]
    }
  }
  foreach digit {1 2 3} {
    set index [expr {3 * $switch + $digit - 1}]
    foreach name {long_out_req long_out_ret long_in_req long_in_ret} {
      lappend pins {*}[field $name $index 6]
    }
  }
  return $pins
}
set control {}
foreach name {rst_n tile_id arb_enable hold idle nack_count scan_en scan_in scan_out} {
  lappend control {*}[field $name]
}
set half [expr {[llength $control] / 2}]
set middle [expr {$die_width / 2.0}]
set gap 0.2
place_row [concat [link_group 0] [lrange $control 0 [expr {$half - 1}]]] top $corner_keepout [expr {$middle - $gap}]
place_row [concat [lrange $control $half end] [link_group 1]] top [expr {$middle + $gap}] [expr {$die_width - $corner_keepout}]
place_row clk top [expr {$middle - $gap}] [expr {$middle + $gap}]

write_stage $build/2_2_pins.odb
