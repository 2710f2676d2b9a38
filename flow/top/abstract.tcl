# One corner per session: with several corners loaded, every view gets the
# slow corner's clock to output.
set corner $::env(CORNER)
set views $::env(TILE_VIEWS)
source flow/common/session.tcl

read_db $::env(TILE_SOURCE)
source $platform/liberty_suppressions.tcl
set library [dict get {slow SS fast FF typical TT} $corner]
foreach flavour [asap7_flavours] {
  foreach file [asap7_liberty $library ${flavour}VT] {
    read_liberty $file
  }
}

# constraints without the clock's driving cell, which write_timing_model
# would count into every arc
set sdc [file tempfile sdc_name .sdc]
foreach line [split [read [open constraints/icn_tile.func.sdc]] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_name
file delete $sdc_name
# The functional constraints hold scan_en low, which leaves the view without
# arcs to scan_out, so that the top timed its scan outputs in neither mode
# (top-r4: constrained). With scan_en free the view carries the arcs of both
# modes, and the top's own constraints choose between them.
unset_case_analysis [get_ports scan_en]

# parasitics
# A placed tile has no clock tree yet, so its clock wires are left out and the
# view carries an ideal clock rather than one unbuffered net to every flop.
source $platform/setRC.tcl
switch $::env(TILE_STAGE) {
  placed {
    set_wire_rc -clock -resistance 1e-6 -capacitance 1e-6
    estimate_parasitics -placement
  }
  cts {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
  }
  routed {
    read_spef [file rootname $::env(TILE_SOURCE)].spef
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]

# The registers' mean clock arrival from the clock pin at this corner, which
# the top's own registers are balanced to; 0 with the placed tile's ideal
# clock.
set latency 0.0
if {$::env(TILE_STAGE) ne "placed"} {
  set ::clock_tree_built 1
  set latency [mean_clock_arrival clk]
}
set channel [open $views/icn_tile_${corner}_clock.txt w]
puts $channel [format "%s %.1f" $corner $latency]
close $channel

write_timing_model -library_name icn_tile_$corner -cell_name icn_tile $views/icn_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/icn_tile.lef
}
