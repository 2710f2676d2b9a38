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
# Sign-off read setup 7.4 ps below this session's figure on tile-r9 (+2.0 ps
# here, -5.4 ps there), so swaps reach every path within 10 ps.
set eco_setup_margin 10
set eco_hold_floor 1

proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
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
# cells whose swap a hold path could not bear
set barred {}

# setup and slew, round by round
# Each swap is timed before it stays: it must raise the slack at the path's
# endpoint (or mend a slew), and neither the worst setup slack nor the worst
# hold slack may fall below its value before the swap or the floor. Swapping
# every cell on the near-critical paths unchecked took tile-r8 from -14.6 to
# -27.4 ps of setup and from +0.2 to -23.1 ps of hold before any was put back.
# cells of a path, as the timer lists its pins, from the capture end back to
# the clock root: all of them, the launch clock's buffers and gates included,
# or, with data set, the launch register and the buffers of its clock from it
# back to the root
proc path_cells {path {data 0}} {
  set cells {}
  set started [expr {!$data}]
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set started 1
    }
    if {$started} {
      lappend cells $inst
    }
  }
  return $cells
}

# worst slack in picoseconds
proc worst_ps {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# a path ends on a register pin or, with the wider margin, on an output port
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq {}} {
    set object [get_ports $name]
  }
  return $object
}

proc endpoint_slack {name} {
  set slack [get_property [endpoint $name] slack_max]
  if {$slack eq {} || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc try_swap {inst end} {
  global swapped barred eco_hold_floor
  if {[dict exists $swapped [$inst getName]] || [dict exists $barred [$inst getName]]} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  set setup_before [worst_ps max]
  set hold_before [worst_ps min]
  set end_before [expr {$end eq {} ? 0 : [endpoint_slack $end]}]
  $inst swapMaster $twin
  set setup_after [worst_ps max]
  set hold_after [worst_ps min]
  set end_after [expr {$end eq {} ? 0 : [endpoint_slack $end]}]
  if {$setup_after >= $setup_before - 0.01 && $hold_after >= min($hold_before, $eco_hold_floor)
      && ($end eq {} || $end_after > $end_before + 0.1)} {
    dict set swapped [$inst getName] [$master getName]
    return 1
  }
  $inst swapMaster $master
  dict set barred [$inst getName] 1
  return 0
}

proc setup_rounds {pass} {
  global eco_setup_margin
  for {set round 1} {$round <= 6} {incr round} {
    set count 0
    # the paths are read first, since a swap invalidates the timer's path ends
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $eco_setup_margin] {
      set cells [path_cells [$path_end path]]
      # the capture register, for its shorter setup time
      set iterm [sta::sta_to_db_pin [$path_end pin]]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend cells [$iterm getInst]
      }
      lappend paths [list [get_full_name [$path_end pin]] $cells]
    }
    foreach path $paths {
      lassign $path end cells
      foreach inst $cells {
        if {[endpoint_slack $end] >= $eco_setup_margin} {
          break
        }
        incr count [try_swap $inst $end]
      }
    }
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        continue
      }
      set inst [driver_inst $pin]
      if {$inst ne "NULL"} {
        incr count [try_swap $inst {}]
      }
    }
    puts "vt eco, pass $pass, round $round: $count cells to SLVT, worst setup [format %.2f [worst_ps max]] ps"
    if {!$count} {
      break
    }
  }
}

setup_rounds 1
report_worst_slack -max
report_worst_slack -min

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

# hold
# On each hold path below the floor, swaps go back one at a time, from the
# clock root towards the capture end, until the path meets the floor, and a
# cell put back is barred
# from later rounds. Putting back every swap on such a path (tile-r7's stage)
# also put back the swaps that setup paths through the same cells needed
# (tile-r8: 42 cells, and setup fell back to -3.5 ps).
proc hold_reverts {} {
  global swapped barred eco_hold_floor
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
                      -slack_max $eco_hold_floor] {
    lappend ends [list [get_full_name [$path_end pin]] [lreverse [path_cells [$path_end path]]]]
  }
  set count 0
  foreach end $ends {
    lassign $end name cells
    foreach inst $cells {
      worst_ps min
      set slack [get_property [endpoint $name] slack_min]
      if {$slack ne {} && $slack ne "INF" && $slack >= $eco_hold_floor} {
        break
      }
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        dict set barred [$inst getName] 1
        incr count
      }
    }
  }
  return $count
}

set reverted [hold_reverts]
puts "vt eco, pass 1: $reverted put back for hold"
setup_rounds 2
set reverted_2 [hold_reverts]
puts "vt eco, pass 2: $reverted_2 put back for hold"
incr reverted $reverted_2

# hold, a later launch
# Where a hold path still keeps less than the target, the cells of its data
# path are tried, and then the buffers of its launch clock from the root down:
# one goes to its RVT twin, which delays the launch or the data by a few
# picoseconds, if the path's hold slack rises and the worst setup slack stays
# at least at its value or the setup margin. On tile-r9 no launch buffer could
# be slowed for the last path (-3.5 ps here, -4.1 ps at sign-off). A
# buffer that the capture shares delays both and gains nothing, so the first
# that stays is where the two clocks part. Sign-off read one hold path 0.41 ps
# below this session's figure (tile-r8: +0.24 ps here, -0.17 ps there), so the
# target keeps a margin. The port-skew bound and the clock slew are left to
# sign-off, which passed them on tile-r8 after this step (42.7 ps and 51.3 ps).
set eco_hold_target 2.0
set slowed_cells {}
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $eco_hold_target] {
  set data {}
  set clock {}
  set launch 0
  foreach inst [path_cells [$path_end path]] {
    if {[[$inst getMaster] isSequential]} {
      set launch 1
    } elseif {$launch} {
      set clock [linsert $clock 0 $inst]
    } else {
      lappend data $inst
    }
  }
  lappend ends [list [get_full_name [$path_end pin]] [concat $data $clock]]
}
# the clock buffers and gates that drive a register's clock pin, root first
proc capture_clock_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    set iterm "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
      }
    }
  }
  return $cells
}

foreach end $ends {
  lassign $end name cells
  foreach inst $cells {
    set worst_before [worst_ps min]
    set hold_before [get_property [endpoint $name] slack_min]
    if {$hold_before >= $eco_hold_target} {
      break
    }
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    set twin [rvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set setup_before [worst_ps max]
    $inst swapMaster $twin
    set setup_after [worst_ps max]
    set hold_after [get_property [endpoint $name] slack_min]
    set worst_after [worst_ps min]
    if {$hold_after > $hold_before && $setup_after >= min($setup_before, $eco_setup_margin)
        && $worst_after >= min($worst_before, $eco_hold_floor)} {
      puts [format "vt eco: %s to %s for hold at %s (%.2f to %.2f ps)" [$inst getName] [$twin getName] $name $hold_before $hold_after]
      lappend slowed_cells $inst
    } else {
      $inst swapMaster $master
    }
  }
}
puts "vt eco: [llength $slowed_cells] cells to RVT for hold"

# hold, an earlier capture
# A hold path from an input port, such as a scan input, has no launch clock to
# delay, and its buffer is RVT already. The buffers and gates of its capture
# clock are tried from the root down: one goes to its SLVT twin, which brings
# the capture a few picoseconds earlier, on the same checks. On tile-r9e the
# path from scan_in[1] kept -2.9 ps at sign-off.
set hastened_cells {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max 0] {
  set name [get_full_name [$path_end pin]]
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} {
    continue
  }
  foreach inst [capture_clock_cells [$iterm getInst]] {
    set worst_before [worst_ps min]
    set hold_before [get_property [endpoint $name] slack_min]
    if {$hold_before >= $eco_hold_target} {
      break
    }
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set setup_before [worst_ps max]
    $inst swapMaster $twin
    set setup_after [worst_ps max]
    set hold_after [get_property [endpoint $name] slack_min]
    set worst_after [worst_ps min]
    if {$hold_after > $hold_before && $setup_after >= min($setup_before, $eco_setup_margin)
        && $worst_after >= min($worst_before, $eco_hold_floor)} {
      puts [format "vt eco: %s to %s for hold at %s (%.2f to %.2f ps)" [$inst getName] [$twin getName] $name $hold_before $hold_after]
      lappend hastened_cells $inst
    } else {
      $inst swapMaster $master
    }
  }
}
puts "vt eco: [llength $hastened_cells] capture clock cells to SLVT for hold"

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
foreach inst [concat $slowed_leaves $slowed_cells $hastened_cells] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
