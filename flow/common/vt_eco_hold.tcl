# Threshold-voltage ECO: the hold rounds, the report and the list of swaps
# Sourced by the tile's and the top's ECO scripts after their setup rounds,
# with vt_swaps_file naming the list and slowed_leaves the clock leaves that
# the caller has moved to RVT.

set reverted [hold_reverts]
puts "vt eco, pass 1: $reverted put back for hold"
setup_rounds 2
set reverted_2 [hold_reverts]
puts "vt eco, pass 2: $reverted_2 put back for hold"
incr reverted $reverted_2

# A cell goes to the twin given and stays there if the hold slack at the
# endpoint named rises, the worst setup slack stays at least at its value or
# the setup margin, and the worst hold slack at its value or the floor.
proc hold_trial {inst twin name hold_before worst_before} {
  global eco_setup_margin eco_hold_floor
  if {[$inst isDoNotTouch]} {
    return 0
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
    return 1
  }
  $inst swapMaster $master
  return 0
}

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
    if {[hold_trial $inst $twin $name $hold_before $worst_before]} {
      lappend slowed_cells $inst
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
    if {[hold_trial $inst $twin $name $hold_before $worst_before]} {
      lappend hastened_cells $inst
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
set list [open $vt_swaps_file w]
dict for {name master} $swapped {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
foreach inst [concat $slowed_leaves $slowed_cells $hastened_cells] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
