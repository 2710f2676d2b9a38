# Far clock sinks
# Registers farther (in Manhattan distance) than reach microns from the driver
# of their clock leaf get a buffer of the given master of their own, at their
# centre. The tree builder estimates its leaves on the clock layer and can
# leave a few sinks at the end of a long leaf wire, whose routed slew then
# breaks the clock-pin slew limit (top-r4: 362 ps on a pclk leaf; tile-r5:
# 72.2 ps at 3 registers at TT against 60). Each buffer inserted is listed.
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
    set far {}
    set far_x 0
    set far_y 0
    foreach iterm [$db_net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$source xCenter]) + abs([$box yCenter] - [$source yCenter])}]
      if {$distance > [ord::microns_to_dbu $reach]} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr far_x [$box xCenter]
        incr far_y [$box yCenter]
      }
    }
    if {![llength $far]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {$far_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$far_y / [llength $far]}]]
    insert_buffer -buffer_cell $master -load_pins $far -location [list $x $y] \
      -buffer_name clock_reach_$far_buffers -net_name clock_reach_$far_buffers
    puts "clock_reach_$far_buffers: [llength $far] sinks of [$db_net getName] at ($x, $y)"
    incr far_buffers
  }
  puts "far clock sinks: $far_buffers buffers"
  if {$far_buffers} {
    global_connect
    estimate_parasitics -placement
    detailed_placement
  }
  return $far_buffers
}
