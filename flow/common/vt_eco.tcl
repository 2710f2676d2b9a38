# Threshold-voltage ECO on a routed database: shared procedures
# Sourced by the tile's and the top's ECO scripts once the database, the
# libraries of every flavour and the constraints are loaded; the clocks are
# propagated and the routed wires extracted here, each corner reading the
# parasitics by itself. The cells that change are SLVT and RVT twins, which
# share outline and pins, so no wire moves.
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
  # the top's clock branches are dont_touch and keep their cells
  if {[dict exists $swapped [$inst getName]] || [dict exists $barred [$inst getName]] || [$inst isDoNotTouch]} {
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

# the RVT twin of an LVT cell
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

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

