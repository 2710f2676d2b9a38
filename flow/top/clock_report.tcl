# late rising arrival at a clock pin in one corner, and the clock that brings it
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\w+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock arrival]} {
    return {}
  }
  return [list $clock $arrival]
}

# mean late arrival of one clock over a list of clock pins in one corner
proc mean_clock_arrival_at {pins scene clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set found [clock_arrival $pin $scene]
    if {[lindex $found 0] eq $clock} {
      set sum [expr {$sum + [lindex $found 1]}]
      incr count
    }
  }
  if {!$count} {
    error "no pin of [llength $pins] is clocked by $clock at $scene"
  }
  return [expr {$sum / $count}]
}

# insertion and skew at the top's own flops for each clock and at the link
# stages, and the spread of the tiles' clock pins, at the slow and the fast
# corner
proc clock_report {file} {
  set flops {}
  set stages {}
  set tile_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "icn_tile"} {
      lappend tile_pins "[$inst getName]/clk"
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops "[$inst getName]/CLK"
      if {[string match *u_link_stage.* [$inst getName]]} {
        lappend stages "[$inst getName]/CLK"
      }
    }
  }

  set channel [open $file w]
  put $channel [format "%-6s %-6s %6s %9s %9s %9s %9s" corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach scene {slow fast} {
    array unset arrivals
    foreach pin $flops {
      set found [clock_arrival $pin $scene]
      if {[llength $found]} {
        lappend arrivals([lindex $found 0]) [lindex $found 1]
      }
    }
    foreach pin $stages {
      lappend arrivals(stages) [lindex [clock_arrival $pin $scene] 1]
    }
    foreach pin $tile_pins {
      lappend arrivals(tiles) [lindex [clock_arrival $pin $scene] 1]
    }
    # the tiles' registers: their pins plus the tile's mean latency from the
    # views' hand-off figure, and at the long links' registers
    set latency_file $::tile_views/icn_tile_${scene}_clock.txt
    if {[file exists $latency_file]} {
      set latency [lindex [read [open $latency_file]] 1]
      foreach value $arrivals(tiles) {
        lappend arrivals(tileregs) [expr {$value + $latency}]
      }
    }
    set latency_file $::build/tile/icn_tile_${scene}_link_clock.txt
    if {[file exists $latency_file]} {
      set latency [lindex [read [open $latency_file]] 1]
      foreach value $arrivals(tiles) {
        lappend arrivals(tilelinks) [expr {$value + $latency}]
      }
    }
    foreach group {clk pclk stages tiles tileregs tilelinks} {
      if {![info exists arrivals($group)]} {
        continue
      }
      set values [lsort -real $arrivals($group)]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set low [lindex $values 0]
      set high [lindex $values end]
      put $channel [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $scene $group [llength $values] \
        $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
  close $channel
}
