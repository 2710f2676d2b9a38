# Gated branches of the clock tree
# The tree builder balances the clock gates' own clock pins against the
# registers, but not the gated trees below the gates, so the registers behind
# a gate arrived from 21 ps before to 9 ps after the ungated registers' mean,
# and at SS with 5% OCV on each side a register behind an early gate captured
# 65 ps before its launching register (tile-r6: -18.6 ps of setup from a
# stage-2 input register into a gated output register). Each gate whose
# registers arrive, on average, more than the threshold before the ungated
# registers' mean gets a buffer ahead of its clock pin, one a round, and
# every buffer inserted is listed. Gates that arrive late are left as they
# are, since a tree cannot be made faster here.

# late rising arrival at a pin in the slow corner, in ps, or {} if unclocked
proc balance_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\w+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock arrival]} {
    return {}
  }
  return $arrival
}

# register clock pins behind a net, through the tree's buffers and inverters
proc balance_sinks {net} {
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
        lappend sinks {*}[balance_sinks $out]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      # the database escapes brackets in names, the timer's names do not
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [balance_arrival $pin]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [expr {$sum / $count}]
}

proc balance_gated_clocks {threshold master rounds} {
  set block [ord::get_db_block]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set sinks [balance_sinks $out]
      if {[llength $sinks]} {
        lappend gates [list [$inst getName] $sinks]
        lappend gated {*}$sinks
      }
    }
  }
  set gated [lsort -unique $gated]
  set free {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -sorted -exact $gated $name] < 0 && [balance_arrival $name] ne {}} {
      lappend free $name
    }
  }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set target [balance_mean $free]
    if {$target eq {}} {
      error "balance_gated_clocks: no ungated register is clocked"
    }
    set round_inserted 0
    set worst 0.0
    foreach gate $gates {
      lassign $gate name sinks
      set mean [balance_mean $sinks]
      if {$mean eq {}} {
        continue
      }
      set early [expr {$target - $mean}]
      if {$early > $worst} {
        set worst $early
      }
      if {$early <= $threshold} {
        continue
      }
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      insert_buffer -buffer_cell $master -load_pins [list $name/CLK] -location [list $x $y] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      puts [format "clock_balance_%d: %s, %.1f ps before the ungated mean of %.1f ps (round %d)" \
        $inserted $name $early $target $round]
      incr inserted
      incr round_inserted
    }
    puts [format "gated clocks, round %d: %d gates, earliest %.1f ps before the ungated mean, %d buffers" \
      $round [llength $gates] $worst $round_inserted]
    if {!$round_inserted} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "gated clocks: $inserted buffers"
  return $inserted
}
