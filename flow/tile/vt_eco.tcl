source flow/common/session.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1

# Threshold-voltage ECO on the routed tile
# The last setup and slew misses are mended by swapping cells to their SLVT
# twins, which share the LVT and RVT cells' outline and pins, so no wire
# moves. Rerouting an ECO's nets on this tile ran into hundreds of thousands
# of violations (tile-r6), which this avoids.
read_db $build/5_route.odb
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach tag [asap7_flavours] {
  foreach file [asap7_liberty SS ${tag}VT] {
    read_liberty -corner slow $file
  }
  foreach file [asap7_liberty FF ${tag}VT] {
    read_liberty -corner fast $file
  }
}
read_sdc $sdc
source $platform/setRC.tcl

source flow/common/vt_eco.tcl

setup_rounds 1
report_worst_slack -max
report_worst_slack -min

# capture clocks
# Where a capture register still misses, the leaf buffer of its clock goes to
# RVT, which delays its sinks by a few picoseconds; the swap stays only if the
# worst setup slack rises and the worst hold slack does not fall.
# A leaf whose port registers would then pass the port-skew bound keeps its
# cell (see clock_balance.tcl).
source flow/common/clock_balance.tcl
set port_names [port_registers]
set port_limit [port_arrival_limit]
puts [format "vt eco: %d port registers, clock arrival up to %.1f ps" [llength $port_names] $port_limit]
# worst hold slack at the data inputs of the registers named
proc worst_hold_slack {names} {
  set worst {}
  foreach name $names {
    foreach pin [get_pins -quiet [list $name/D $name/SI]] {
      set slack [get_property $pin slack_min]
      if {$slack ne {} && $slack ne "INF" && ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
set slowed 0
set slowed_leaves {}
# The endpoints are read first: reading pin arrivals later in the loop
# invalidates the timer's path ends.
set sinks {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  lappend sinks [sta::sta_to_db_pin [$path_end pin]]
}
foreach sink $sinks {
  if {$sink eq "NULL"} {
    continue
  }
  set clock_pin [[$sink getInst] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  set twin [rvt_twin $leaf]
  if {$twin eq "NULL"} {
    continue
  }
  set master [$leaf getMaster]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  $leaf swapMaster $twin
  # the timer is brought up to date by the worst slacks before any pin is read
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  set leaf_sinks [gated_sinks [[$leaf getFirstOutput] getNet]]
  set latest [latest_port_arrival $leaf_sinks $port_names]
  set sink_hold [worst_hold_slack $leaf_sinks]
  if {$setup_after > $setup_before && $hold_after >= $hold_before && ($latest eq {} || $latest <= $port_limit)
      && ($sink_hold eq {} || $sink_hold >= $eco_hold_floor)} {
    puts "vt eco: clock leaf [$leaf getName] to [$twin getName]"
    lappend slowed_leaves $leaf
    incr slowed
  } else {
    $leaf swapMaster $master
  }
}
puts "vt eco: $slowed clock leaves to RVT"

set vt_swaps_file $build/5_3_vt_swaps.txt
source flow/common/vt_eco_hold.tcl
