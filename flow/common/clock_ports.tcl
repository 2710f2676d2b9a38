# Early port registers at the top (uses port_registers and the port-skew
# settings of clock_balance.tcl, which the caller sources first)

# Port registers that the tree clocks earlier than the bound less the margin
# before their clock's mean take a buffer ahead of their clock pin. At the top
# one configuration register stood 49.9 ps before the mean against 47.15 ps
# (top-r6 sign-off). The mean is over the clock's registers, as the port
# budgets count it.
proc delay_early_port_registers {clock master} {
  global port_skew_share port_skew_margin
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne {} && $arrival ne "INF" && $arrival ne "-INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "delay_early_port_registers: no register of $clock has a clock arrival"
  }
  set period [get_property [get_clocks $clock] period]
  set earliest [expr {$sum / $count - $port_skew_share * $period + $port_skew_margin}]
  set clocked {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend clocked [file dirname [get_full_name $pin]]
  }
  set clocked [lsort -unique $clocked]
  set delayed 0
  foreach name [port_registers] {
    if {[lsearch -sorted -exact $clocked $name] < 0} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival >= $earliest} {
      continue
    }
    set sink [sta::sta_to_db_pin [get_pins $name/CLK]]
    set box [[$sink getInst] getBBox]
    insert_buffer -buffer_cell $master -load_pins [list [[$sink getInst] getName]/CLK] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_early_$delayed -net_name clock_early_$delayed
    puts [format "clock_early_%d: %s at %.1f ps, earliest %.1f ps" $delayed $name $arrival $earliest]
    incr delayed
  }
  puts "early port registers of $clock: $delayed buffers"
  return $delayed
}
