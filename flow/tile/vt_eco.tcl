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
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file tempfile spef_name .spef]
close $spef
write_spef $spef_name
foreach corner {slow fast} {
  read_spef -corner $corner $spef_name
}
file delete $spef_name

set block [ord::get_db_block]
set eco_setup_margin 2
set eco_hold_floor 1

proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc swap_to_slvt {inst} {
  global swapped
  if {[dict exists $swapped [$inst getName]]} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  dict set swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $twin
  return 1
}

# the instance that drives a pin's net, or behind an output pin its own
proc driver_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {![$iterm isOutputSignal]} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return [$iterm getInst]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

report_worst_slack -max
report_worst_slack -min
set swapped {}

# setup and slew, round by round
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin] {
    set pins [[$path_end path] pins]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        incr count [swap_to_slvt [$iterm getInst]]
      }
    }
    # the capture register, for its shorter setup time
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      incr count [swap_to_slvt [$iterm getInst]]
    }
  }
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    set inst [driver_inst $pin]
    if {$inst ne "NULL"} {
      incr count [swap_to_slvt $inst]
    }
  }
  puts "vt eco, round $round: $count cells to SLVT"
  if {!$count} {
    break
  }
}

# capture clocks
# Where a capture register still misses, the leaf buffer of its clock goes to
# RVT, which delays its sinks by a few picoseconds; the swap stays only if the
# worst setup slack rises and the worst hold slack does not fall.
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}
# A leaf whose port registers would then pass the port-skew bound keeps its
# cell (see clock_balance.tcl).
source flow/common/clock_balance.tcl
set port_names [port_registers]
set port_limit [port_arrival_limit]
puts [format "vt eco: %d port registers, clock arrival up to %.1f ps" [llength $port_names] $port_limit]
set slowed 0
set slowed_leaves {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  set sink [sta::sta_to_db_pin [$path_end pin]]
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
  set leaf_sinks [gated_sinks [[$leaf getFirstOutput] getNet]]
  set latest [latest_port_arrival $leaf_sinks $port_names]
  if {[sta::worst_slack_cmd max] > $setup_before && [sta::worst_slack_cmd min] >= $hold_before
      && ($latest eq {} || $latest <= $port_limit)} {
    puts "vt eco: clock leaf [$leaf getName] to [$twin getName]"
    lappend slowed_leaves $leaf
    incr slowed
  } else {
    $leaf swapMaster $master
  }
}
puts "vt eco: $slowed clock leaves to RVT"

# hold
# A swap that leaves a hold path below the floor goes back.
set reverted 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $eco_hold_floor] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $swapped [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      incr reverted
    }
  }
}
puts "vt eco: [dict size $swapped] cells to SLVT, $reverted put back for hold"
dict for {name master} $swapped {
  puts "  $name $master -> [[[$block findInst $name] getMaster] getName]"
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Extraction has merged the router's short stubs in this session's wires,
# which the GDS would then lack, so the swaps are written out and applied to
# the routed database afresh (vt_apply.tcl).
set list [open $build/5_3_vt_swaps.txt w]
dict for {name master} $swapped {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
foreach leaf $slowed_leaves {
  puts $list "[$leaf getName] [[$leaf getMaster] getName]"
}
close $list
