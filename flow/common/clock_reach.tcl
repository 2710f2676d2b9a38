# Far clock sinks
# Registers farther (in Manhattan distance) than reach microns from the driver
# of their clock leaf get a buffer of the given master of their own, at their
# centre. The tree builder estimates its leaves on the clock layer and can
# leave a few sinks at the end of a long leaf wire, whose routed slew then
# breaks the clock-pin slew limit (top-r4: 362 ps on a pclk leaf; tile-r5:
# 72.2 ps at 3 registers at TT against 60). The far sinks of a leaf are
# grouped by the side of the driver that they lie on, left or right (or below
# and above, where they stand within reach in x), and each group gets its own
# buffer: with one buffer at the centre of sinks on both sides of the driver,
# its wire reached out both ways and one register saw 73.2 ps at TT (tile-r6).
# Each buffer inserted is listed.
proc buffer_far_sinks {reach master} {
  set block [ord::get_db_block]
  set far_buffers 0
  set leaf_nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend leaf_nets [$iterm getNet]
  }
  foreach db_net [lsort -unique $leaf_nets] {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [$db_net isDoNotTouch]} {
      continue
    }
    set source [$driver getBBox]
    array unset far
    foreach iterm [$db_net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set box [$iterm getBBox]
      set dx [expr {[$box xCenter] - [$source xCenter]}]
      set dy [expr {[$box yCenter] - [$source yCenter]}]
      if {abs($dx) + abs($dy) <= [ord::microns_to_dbu $reach]} {
        continue
      }
      if {abs($dx) > [ord::microns_to_dbu $reach] / 2} {
        set side [expr {$dx < 0 ? "left" : "right"}]
      } else {
        set side [expr {$dy < 0 ? "below" : "above"}]
      }
      lappend far($side) [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xCenter] [$box yCenter]]
    }
    foreach side [lsort [array names far]] {
      set pins {}
      set far_x 0
      set far_y 0
      foreach sink $far($side) {
        lassign $sink pin x y
        lappend pins $pin
        incr far_x $x
        incr far_y $y
      }
      set x [ord::dbu_to_microns [expr {$far_x / [llength $pins]}]]
      set y [ord::dbu_to_microns [expr {$far_y / [llength $pins]}]]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name clock_reach_$far_buffers -net_name clock_reach_$far_buffers
      puts "clock_reach_$far_buffers: [llength $pins] sinks of [$db_net getName] ($side) at ($x, $y)"
      incr far_buffers
    }
  }
  puts "far clock sinks: $far_buffers buffers"
  if {$far_buffers} {
    global_connect
    estimate_parasitics -placement
    detailed_placement
  }
  return $far_buffers
}
