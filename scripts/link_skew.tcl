# usage: CORNER=slow|typical|fast sta -no_init -no_splash -exit scripts/link_skew.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER slow]
set tile_final [setting TILE_FINAL build/icn_tile]
set top_final [setting TOP_FINAL build/icn_top]
set top_netlist [setting TOP_NETLIST $top_final/6_final.v]
set top_spef [setting TOP_SPEF $top_final/6_final.spef]
set tile_netlist [setting TILE_NETLIST $tile_final/6_final.v]
set tile_spef [setting TILE_SPEF $tile_final/6_final.spef]
set sdc constraints/icn_top.func.sdc

proc fail {text} {
  global corner
  puts "LINK SKEW FAIL ($corner): $text"
  exit 1
}

# budget
# Skew is the capture register's clock less the launch register's on each
# half link, between a link stage and a tile's link register. A capture that
# comes early spends setup: after the tree the worst half link kept 224 ps of
# setup slack at the slow corner with that tree's skews (run icn_top9,
# placement parasitics), of which 75 ps stay for routing, so a capture may
# come up to 150 ps early. A capture that comes late spends hold, which binds
# at the fast corner: a stage's output reached its tile's pin no sooner than
# 139 ps after the stage's clock, the tile counts hold at its link inputs
# from 50 ps after its registers' mean clock, the hold uncertainty is 8 ps,
# and the 5% derate on the 344 ps of clock path that a stage and the tile's
# link registers do not share (172 ps each at the fast corner) takes 17 ps,
# which leaves 64 ps, and 60 ps is the bound. The halves into a stage have no
# such floor, since the sending tile holds its pin only until its mean clock,
# and hold repair buys their margin with buffers; the same bound caps that
# cost. Hold binds hardest at the fast corner and setup at the slow one, and
# both bounds hold at every corner.
array set early_budget {slow 150.0 typical 150.0 fast 150.0}
array set late_budget {slow 60.0 typical 60.0 fast 60.0}
if {![info exists late_budget($corner)]} {
  fail "corner '$corner' is none of [array names late_budget]"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${release}.lib.gz
  }
  lappend liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach file [concat $liberty $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# both levels flat, with the top's parasitics and one set for each tile
foreach file $liberty {
  read_liberty $file
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design icn_top
set tiles [get_cells -hierarchical -filter "ref_name == icn_tile"]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances, expected 8"
}
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq {} || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  return $arrival
}

# the tiles' clock pins
# Each tile's clock pin is read at the cells that its net reaches inside the
# tile, where its own tree starts.
set pin_arrivals {}
foreach tile $tiles {
  set earliest {}
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $tile]/clk] -filter "direction == input"] {
    set arrival [clock_arrival $pin]
    if {$arrival ne {} && ($earliest eq {} || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq {}} {
    fail "no clock arrival at [get_full_name $tile]/clk"
  }
  lappend pin_arrivals $earliest
  puts [format "%s clock pin: %.1f ps" [get_full_name $tile] $earliest]
}
set pin_arrivals [lsort -real $pin_arrivals]
set spread [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}]

# link stages
# For each stage flop, the tile registers that launch into it and those that
# it launches into, and the skew of each half link: capture clock less launch
# clock.
set stages {}
foreach cell [all_registers -cells] {
  if {[string match *u_link_stage* [get_full_name $cell]]} {
    lappend stages $cell
  }
}
if {![llength $stages]} {
  fail "no link stage flop"
}
set worst_late {}
set worst_early {}
set late_name {}
set early_name {}
set halves 0
set resets 0
foreach stage $stages {
  set name [get_full_name $stage]
  set own [clock_arrival [get_pins $name/CLK]]
  if {$own eq {}} {
    fail "no clock arrival at $name/CLK"
  }
  set sources {}
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    set register [file dirname [get_full_name $pin]]
    if {[string first / $register] >= 0} {
      lappend sources $register
    }
  }
  set sinks {}
  foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
    set register [file dirname [get_full_name $pin]]
    if {[string first / $register] >= 0} {
      lappend sinks $register
    }
  }
  # a stage's own reset register talks to no tile
  if {![llength $sources] && ![llength $sinks]} {
    incr resets
    continue
  }
  if {![llength $sources] || ![llength $sinks]} {
    fail "$name: [llength $sources] tile registers launch into it, [llength $sinks] capture from it"
  }
  set skews {}
  foreach register [lsort -unique $sources] {
    set arrival [clock_arrival [get_pins $register/CLK]]
    if {$arrival eq {}} {
      fail "no clock arrival at $register/CLK"
    }
    lappend skews [list [expr {$own - $arrival}] "$register to $name"]
  }
  foreach register [lsort -unique $sinks] {
    set arrival [clock_arrival [get_pins $register/CLK]]
    if {$arrival eq {}} {
      fail "no clock arrival at $register/CLK"
    }
    lappend skews [list [expr {$arrival - $own}] "$name to $register"]
  }
  foreach item $skews {
    lassign $item skew path
    if {$worst_late eq {} || $skew > $worst_late} {
      set worst_late $skew
      set late_name $path
    }
    if {$worst_early eq {} || $skew < $worst_early} {
      set worst_early $skew
      set early_name $path
    }
    incr halves
  }
}

puts [format "tile clock pins: %.1f to %.1f ps, spread %.1f ps" [lindex $pin_arrivals 0] [lindex $pin_arrivals end] $spread]
puts [format "link stages: %d flops, %d of them reset registers, %d half-link register pairs" [llength $stages] $resets $halves]
puts [format "latest capture: %+.1f ps (%s)" $worst_late $late_name]
puts [format "earliest capture: %+.1f ps (%s)" $worst_early $early_name]
puts [format "budget: %.1f ps early to %.1f ps late" $early_budget($corner) $late_budget($corner)]
if {$worst_late > $late_budget($corner) || $worst_early < -$early_budget($corner)} {
  fail [format "skew %+.1f to %+.1f ps beyond -%.1f to +%.1f ps" $worst_early $worst_late $early_budget($corner) $late_budget($corner)]
}
puts "LINK SKEW PASS ($corner)"
