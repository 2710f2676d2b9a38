# One corner per session, as for the tile's views.
set corner $::env(CORNER)
set output $::env(TILE_LINK_CLOCK)
source flow/common/session.tcl

read_db $::env(TILE_SOURCE)
source $platform/liberty_suppressions.tcl
set library [dict get {slow SS fast FF typical TT} $corner]
foreach flavour [asap7_flavours] {
  foreach file [asap7_liberty $library ${flavour}VT] {
    read_liberty $file
  }
}

# constraints without the clock's driving cell, as the views are written
set sdc [file tempfile sdc_name .sdc]
foreach line [split [read [open constraints/icn_tile.func.sdc]] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_name
file delete $sdc_name
source $platform/setRC.tcl
read_spef [file rootname $::env(TILE_SOURCE)].spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# link registers
# The registers that take the long links' inputs and drive their outputs,
# which the top's link stages talk to. Their mean clock arrival from the clock
# pin stands about 20 ps after the mean over all of the tile's registers
# (tile-r8 at the slow corner), which the views hand over.
set registers {}
foreach pin [get_fanout -from [get_ports {long_in_req* long_out_ret*}] -endpoints_only -flat] {
  lappend registers [file dirname [get_full_name $pin]]
}
foreach pin [get_fanin -to [get_ports {long_out_req* long_in_ret*}] -startpoints_only -flat] {
  lappend registers [file dirname [get_full_name $pin]]
}
set sum 0.0
set count 0
foreach register [lsort -unique $registers] {
  set pin [get_pins -quiet $register/CLK]
  if {$pin eq {}} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq {} || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count < [llength [get_ports {long_in_req* long_out_ret* long_out_req* long_in_ret*}]]} {
  error "$count link registers with a clock arrival, fewer than the long link pins"
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [format "%s %.1f %d" $corner [expr {$sum / $count}] $count]
close $channel
puts [format "%s: %d link registers, mean clock arrival %.1f ps" $corner $count [expr {$sum / $count}]]
