# One corner per OpenROAD run, as for the tile's views in flow/top/abstract.tcl:
# with several corners loaded, every view gets the slow corner's clock.
set corner $::env(CORNER)
set views $::env(TOP_VIEWS)
set tile_views $::env(TILE_VIEWS)
set source $::env(TOP_SOURCE)
source flow/common/session.tcl

read_db $source
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set library [dict get {slow SS fast FF typical TT} $corner]
foreach flavour [asap7_flavours] {
  foreach file [asap7_liberty $library ${flavour}VT] {
    read_liberty $file
  }
}
# the tiles' views ahead of the constraints, as open_top reads them
read_liberty $tile_views/icn_tile_$corner.lib
read_sdc $::env(VIEWS_SDC)

# parasitics
# The kit's extraction rules hold one corner, so every corner reads the one
# SPEF of the final stage.
source $platform/setRC.tcl
read_spef [file rootname $source].spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# clock arrivals
# The tiles' registers stand at their clock pin's arrival plus the tile's mean
# latency of the same corner, which the tile's views hand over.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq {} || $arrival eq "INF" || $arrival eq "-INF"} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clock pin to average"
  }
  return [expr {$sum / $count}]
}

sta::worst_slack_cmd max
set tile_pins {}
set own_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "icn_tile"} {
    lappend tile_pins [get_pins [$inst getName]/clk]
  }
}
set tile_pin_names [lsort [lmap pin $tile_pins {get_full_name $pin}]]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[lsearch -sorted -exact $tile_pin_names [get_full_name $pin]] < 0} {
    lappend own_pins $pin
  }
}
set channel [open $tile_views/icn_tile_${corner}_clock.txt]
set tile_latency [lindex [read $channel] 1]
close $channel
set tile_clock_pin [mean_arrival $tile_pins]
set tile_arrivals [lsort -real [lmap pin $tile_pins {get_property $pin arrival_max_rise}]]
set channel [open $views/icn_top_${corner}_clock.txt w]
puts $channel "corner,tile_clock_pins_ps,first_tile_pin_ps,last_tile_pin_ps,tile_latency_ps,tile_registers_ps,top_registers_ps"
puts $channel [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $corner $tile_clock_pin [lindex $tile_arrivals 0] \
  [lindex $tile_arrivals end] $tile_latency [expr {$tile_clock_pin + $tile_latency}] [mean_arrival $own_pins]]
close $channel
puts [exec cat $views/icn_top_${corner}_clock.txt]

write_timing_model -library_name icn_top_$corner -cell_name icn_top $views/icn_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/icn_top.lef
}
