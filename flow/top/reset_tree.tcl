# Reset path to the tiles and the configuration pipelines
#
# reset_a_q, placed mid-spine under the rst_n pin, drives every tile's rst_n
# and the reset copies of the configuration pipelines. After the tree stage's
# repairs it missed setup by up to 92.6 ps (top-r12, 4_cts.odb on estimates)
# from three causes: a run of single-fanout buffers that setup repair left
# ahead of tile 0's copies (repair runs with -skip_buffer_removal), a hold
# buffer deep in the shared tree, which delays every far load for a near one,
# and a launch clock 116 ps later than the far captures, which includes the
# balancing buffers that bring the top's registers level with the tiles'. A
# register that only launches the reset needs no balancing. The edit below
# removes the run and the shared hold buffer, clocks reset_a_q from its
# branch's input, and mends hold at each failing load's own pin: +63.9 ps at
# the tiles and +189.8 ps at the pipelines on estimates, hold +8.0 ps (trial on
# top-r12, runs/top-r12.rst).
#
# It runs in the tree stage after hold repair. The constraints' port budgets
# count from the registers' mean clock arrival, read at each session's start,
# so later sessions read them with reset_a_q at its new clock.

proc reset_source {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match reset_a_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "reset_source: no reset_a_q register"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

# the buffers and inverters below a register, each as {inst depth driver},
# and the pins that the tree ends on, each as {iterm depth}
proc reset_tree {source} {
  set buffers {}
  set loads {}
  set front [list [list [output_iterm $source] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver depth
      foreach load [[$driver getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {![is_tile $inst] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend buffers [list $inst [expr {$depth + 1}] [$driver getInst]]
          lappend next [list [output_iterm $inst] [expr {$depth + 1}]]
        } else {
          lappend loads [list $load $depth]
        }
      }
    }
    set front $next
  }
  return [list $buffers $loads]
}

# runs of three or more buffers that each drive only the next, each within
# reach um of the one before
proc buffer_runs {source reach} {
  lassign [reset_tree $source] buffers loads
  set runs {}
  foreach item $buffers {
    set inst [lindex $item 0]
    set input [[$inst findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    if {[llength [$input getITerms]] == 2 && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set run [list $inst]
    while {1} {
      set output [output_iterm [lindex $run end]]
      set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
      if {[llength $sinks] != 1} {
        break
      }
      set next [[lindex $sinks 0] getInst]
      if {![regexp {^(BUF|HB)} [[$next getMaster] getName]]} {
        break
      }
      lassign [[lindex $run end] getLocation] x1 y1
      lassign [$next getLocation] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) > [dbu $reach]} {
        break
      }
      lappend run $next
    }
    if {[llength $run] >= 3} {
      lappend runs $run
    }
  }
  return $runs
}

# Given no instance that it finds, remove_buffers removes every buffer of the
# design (60,058 on top-r12), so each name is checked before and after.
proc remove_named_buffers {names} {
  if {![llength $names]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "remove_named_buffers: no instance $name"
    }
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "remove_named_buffers: $name stays"
    }
  }
}

# a run keeps its last buffer
proc collapse_buffer_runs {source reach} {
  set removed {}
  foreach run [buffer_runs $source $reach] {
    puts "reset buffer run: [lmap inst $run {$inst getName}]"
    foreach inst [lrange $run 0 end-1] {
      lappend removed [$inst getName]
    }
  }
  remove_named_buffers $removed
  return [llength $removed]
}

# hold buffers that drive other buffers of the tree
proc remove_shared_hold_buffers {source} {
  lassign [reset_tree $source] buffers loads
  set removed {}
  foreach item $buffers {
    set inst [lindex $item 0]
    if {![string match hold* [$inst getName]]} {
      continue
    }
    foreach sink [[[output_iterm $inst] getNet] getITerms] {
      if {[$sink isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$sink getInst] getMaster] getName]]} {
        lappend removed [$inst getName]
        break
      }
    }
  }
  puts "reset tree's shared hold buffers: $removed"
  remove_named_buffers $removed
  return [llength $removed]
}

# either net may be held
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set old_held [$old isDoNotTouch]
  set held [$net isDoNotTouch]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch $old_held
  $net setDoNotTouch $held
}

# The register takes its clock at its branch's input, ahead of the branch's
# delay buffers and the tree below it.
proc launch_from_branch_input {source} {
  set clock_pin [$source findITerm CLK]
  set net [$clock_pin getNet]
  while {[regexp {^(clkbuf_|clock_branch_)} [[set driver [[$net getFirstOutput] getInst]] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq [$clock_pin getNet]} {
    error "launch_from_branch_input: [$source getName] is not below a branch"
  }
  move_pin $clock_pin $net
  puts "[$source getName]/CLK on [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
  return $net
}

# Each load that misses hold takes the cell that hold.tcl would choose, at its
# own pin: repair_hold buffers the first safe pin from the start, which on this
# tree is a shared buffer.
proc hold_at_reset_loads {source margin guard rounds} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $cells
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd min
    lassign [reset_tree $source] buffers loads
    set inserted 0
    foreach item $loads {
      set pin [pin_of [lindex $item 0]]
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} {
        continue
      }
      set cell [hold_cell [expr {$margin - $hold}] [get_property $pin slack_max] $guard]
      if {$cell eq ""} {
        puts [format "reset hold: no safe cell at %s (hold %.1f ps)" [get_full_name $pin] $hold]
        continue
      }
      set iterm [lindex $item 0]
      insert_buffer -buffer_cell $cell -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -buffer_name reset_hold_$total -net_name reset_hold_net_$total
      incr total
      incr inserted
    }
    puts "reset hold, round $round: $inserted cells"
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
  set_dont_use $cells
  return $total
}

# the whole edit, with hold mended in both modes
proc mend_reset_tree {margin guard} {
  set source [reset_source]
  collapse_buffer_runs $source 10
  remove_shared_hold_buffers $source
  launch_from_branch_input $source
  estimate_parasitics -placement
  hold_at_reset_loads $source $margin $guard 6
  unset_case_analysis [get_ports scan_en]
  hold_at_reset_loads $source $margin $guard 6
  set_case_analysis 0 [get_ports scan_en]
}
