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
#
# Registers on port paths must keep their clock within 5% of the period of
# the registers' mean arrival (the specification's port-skew bound). Delaying
# every gate that held such registers put 301 of them up to 78.1 ps after the
# mean at SS (tile-r7), so a buffer now goes in only where each port register
# that it delays stays within the bound less a margin for routing.
set port_skew_share 0.05
set port_skew_margin 10.0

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

# registers on paths from the data inputs or to the outputs; the clock, the
# scan enable and the scan inputs reach every register or the chains only
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ne "scan_en" && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    lappend names [file dirname [get_full_name $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    lappend names [file dirname [get_full_name $pin]]
  }
  set registers {}
  foreach name [lsort -unique $names] {
    if {$name ne "." && [get_cells -quiet $name] ne {} && [get_pins -quiet $name/CLK] ne {}} {
      lappend registers $name
    }
  }
  return $registers
}

# latest clock arrival that a port register may take: the registers' mean
# arrival (latest corner) plus the bound less the margin
proc port_arrival_limit {} {
  global port_skew_share port_skew_margin
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne {} && $arrival ne "INF" && $arrival ne "-INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "port_arrival_limit: no register has a clock arrival"
  }
  set period [get_property [lindex [all_clocks] 0] period]
  return [expr {$sum / $count + $port_skew_share * $period - $port_skew_margin}]
}

# latest clock arrival over the port registers among the names, or {}
proc latest_port_arrival {names ports} {
  set latest {}
  foreach name $names {
    if {[lsearch -sorted -exact $ports $name] < 0} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc skew_gated_clocks {master delay guard rounds} {
  set block [ord::get_db_block]
  set ports [port_registers]
  puts "useful skew: [llength $ports] port registers"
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
  set held 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set round_inserted 0
    set limit [port_arrival_limit]
    puts [format "useful skew, round %d: port registers up to %.1f ps" $round $limit]
    foreach register $free {
      set capture [worst_setup_slack [list $register/D]]
      if {$capture eq {} || $capture >= 0} {
        continue
      }
      set launch [worst_setup_slack [list $register/QN $register/Q]]
      if {$launch ne {} && $launch < $delay + $guard} {
        continue
      }
      set latest [latest_port_arrival [list $register] $ports]
      if {$latest ne {} && $latest + $delay > $limit} {
        incr held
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
      set latest [latest_port_arrival $sinks $ports]
      if {$latest ne {} && $latest + $delay > $limit} {
        incr held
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
  puts "useful skew: $inserted buffers, $held held back by the port-skew bound"
  return $inserted
}
