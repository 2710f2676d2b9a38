# Hold repair at the pins that need it
#
# A tile's cluster input fans out to its port registers, whose hold needs about
# 58 ps of delay at the fast corner (the tile's 50 ps cluster hold and the
# margin), and to the address compare that the same cycle's issue word waits
# for. repair_timing -hold buffers the input's whole net: with the enable free
# (shift mode), where its setup guard reads the shift paths' slack, it put up
# to 185 ps of delay ahead of the compare (tile-r6 trial: -187 ps of setup),
# and with the enable held low it refused every such net and left hold at
# -49.9 ps. This walks each failing hold path from its start and buffers the
# first input pin whose own setup slack pays for the delay, together with the
# other such pins on the same net: a net's safe loads share a buffer for each
# two of them, and the compare keeps the input's own wire. A round adds one buffer to each chosen
# net; rounds repeat until no endpoint misses hold by the margin or no safe
# pin is left. Each pin's setup slack must exceed the slow-corner delay of the
# cell that it takes on by the guard.
# Hold cells, each with its delay at the fast and the slow corner in ps (RVT,
# 20 ps input slew, 2 fF load: measured with OpenSTA on the kit's Liberty).
# A pin takes the shortest cell that covers its shortfall at the fast corner,
# or the longest that its setup slack pays for.
set hold_cells {
  {BUFx2_ASAP7_75t_R 19.0 34.8}
  {HB1xp67_ASAP7_75t_R 23.3 44.5}
  {HB2xp67_ASAP7_75t_R 33.1 66.1}
  {HB4xp67_ASAP7_75t_R 55.0 117.6}
}

proc hold_cell {deficit setup guard} {
  global hold_cells
  set chosen ""
  foreach entry $hold_cells {
    lassign $entry cell fast slow
    if {$setup < $slow + $guard} {
      break
    }
    set chosen $cell
    if {$fast >= $deficit} {
      break
    }
  }
  return $chosen
}

proc repair_hold_by_pins {margin guard rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      break
    }
    # the paths' pins first: a pin's slack query can free the path ends
    set walks {}
    foreach path $paths {
      set walk {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
          lappend walk $pin
        }
      }
      lappend walks $walk
    }
    array unset loads
    array unset hold
    array unset setup
    set unsafe 0
    foreach walk $walks {
      set chosen ""
      foreach pin $walk {
        if {![info exists hold($pin)]} {
          set hold($pin) [get_property $pin slack_min]
          set setup($pin) [get_property $pin slack_max]
        }
        set deficit [expr {$margin - $hold($pin)}]
        if {$deficit <= 0} {
          continue
        }
        set cell [hold_cell $deficit $setup($pin) $guard]
        if {$cell ne ""} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        incr unsafe
        continue
      }
      set iterm [sta::sta_to_db_pin $chosen]
      set net [$iterm getNet]
      lappend loads([$net getName],$cell) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    # A hold cell drives at most two loads: with 14 its delay at the slow
    # corner was 211 ps where the guard allowed for about 100 (tile-r6 trial).
    set inserted 0
    foreach key [array names loads] {
      set cell [lindex [split $key ,] end]
      set pins [lsort -unique $loads($key)]
      for {set i 0} {$i < [llength $pins]} {incr i 2} {
        insert_buffer -buffer_cell $cell -load_pins [lrange $pins $i [expr {$i + 1}]] \
          -buffer_name hold_pin_$total -net_name hold_pin_net_$total
        incr total
        incr inserted
      }
    }
    puts [format "hold at pins, round %d: %d endpoints within %.1f ps, %d buffers, %d paths without a safe pin" \
      $round [llength $paths] $margin $inserted $unsafe]
    if {!$inserted} {
      break
    }
  }
  puts "hold at pins: $total cells"
  return $total
}

# Hold repair
# Every hold miss is repaired at the pins that need it (repair_hold_by_pins),
# with scan_en held low first and then free, so that shift paths are repaired
# as well. repair_timing -hold is not used: with scan_en free its setup guard
# read the shift paths' slack and it put up to 185 ps of delay ahead of
# setup-critical compares (tile-r6 trial: -187 ps of setup); with scan_en held
# low it put chains of up to three HB4xp67 (391 ps at the slow corner) ahead of
# the input buffer of a data bit that needed about 120 ps, and left -9.7 ps of
# setup at global route (tile-r6a). The kit's hold buffers (HB1xp67 to
# HB4xp67), barred with every other xp cell, are freed for it. The caller holds
# scan_en low and gets it back so.
proc repair_hold {margin guard} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $cells
  repair_hold_by_pins $margin $guard 12
  unset_case_analysis [get_ports scan_en]
  repair_hold_by_pins $margin $guard 12
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $cells
}
