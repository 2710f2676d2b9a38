# Useful skew on gated branches
# The tree builder balances the clock gates' own clock pins against the
# registers, but not the gated trees below them, which reached the registers
# from 21 ps before to 9 ps after the ungated ones (tile-r6), and a stage-2
# output register behind an early gate missed setup by 18.6 ps. Delaying every
# early gate to the ungated mean instead moved the port budgets' reference
# register later and cost the link inputs 15 ps (tile-r7 trial). So a gate
# takes a buffer ahead of its clock pin only where the paths into its
# registers (and its enable) keep less setup slack than the guard and the
# paths out of them keep the guard beyond the buffer's delay. One buffer a
# gate a round; each is listed. A register behind no gate takes a buffer of
# its own on the same terms where its inputs miss setup outright (the link
# inputs that ungated registers capture against the port budgets' reference,
# -8.1 ps at global route in tile-r7's second build). The caller refreshes the
# parasitics after the last round.

# register clock pins behind a net, through the tree's buffers and inverters
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[gated_sinks $out]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      # the database escapes brackets in names, the timer's names do not
      lappend sinks [string map {\\ {}} [$inst getName]]
    }
  }
  return $sinks
}

# worst setup slack over the pins that exist
proc worst_setup_slack {pins} {
  set worst {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq {} || $slack eq "INF"} {
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_gated_clocks {master delay guard rounds} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        set sinks [gated_sinks $out]
        if {[llength $sinks]} {
          lappend gates [list [$inst getName] $sinks]
        }
      }
    }
  }

  # registers behind no gate, each a group of its own
  set gated {}
  foreach gate $gates {
    lappend gated {*}[lindex $gate 1]
  }
  set gated [lsort -unique $gated]
  set free {}
  foreach pin [all_registers -clock_pins] {
    set name [file dirname [get_full_name $pin]]
    if {[lsearch -sorted -exact $gated $name] < 0} {
      lappend free $name
    }
  }

  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set round_inserted 0
    foreach register $free {
      set capture [worst_setup_slack [list $register/D]]
      if {$capture eq {} || $capture >= 0} {
        continue
      }
      set launch [worst_setup_slack [list $register/QN $register/Q]]
      if {$launch ne {} && $launch < $delay + $guard} {
        continue
      }
      set sink [sta::sta_to_db_pin [get_pins $register/CLK]]
      set box [[$sink getInst] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      insert_buffer -buffer_cell $master -load_pins [list [[$sink getInst] getName]/CLK] -location [list $x $y] \
        -buffer_name clock_skew_$inserted -net_name clock_skew_$inserted
      puts [format "clock_skew_%d: %s, capture %.1f ps, launch %s ps (round %d)" \
        $inserted $register $capture [expr {$launch eq {} ? "none" : [format %.1f $launch]}] $round]
      incr inserted
      incr round_inserted
    }
    foreach gate $gates {
      lassign $gate name sinks
      set plain [string map {\\ {}} $name]
      set captures [list $plain/ENA]
      set launches {}
      foreach sink $sinks {
        lappend captures $sink/D
        lappend launches $sink/QN $sink/Q
      }
      set capture [worst_setup_slack $captures]
      set launch [worst_setup_slack $launches]
      if {$capture eq {} || $capture >= $guard || ($launch ne {} && $launch < $delay + $guard)} {
        continue
      }
      set box [[$block findInst $name] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      insert_buffer -buffer_cell $master -load_pins [list $name/CLK] -location [list $x $y] \
        -buffer_name clock_skew_$inserted -net_name clock_skew_$inserted
      puts [format "clock_skew_%d: %s, capture %.1f ps, launch %s ps (round %d)" \
        $inserted $plain $capture [expr {$launch eq {} ? "none" : [format %.1f $launch]}] $round]
      incr inserted
      incr round_inserted
    }
    puts "useful skew, round $round: $round_inserted buffers"
    if {!$round_inserted} {
      break
    }
    global_connect
    detailed_placement
    if {$round < $rounds} {
      estimate_parasitics -placement
    }
  }
  puts "useful skew: $inserted buffers"
  return $inserted
}
