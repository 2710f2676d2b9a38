source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_place.odb

set block [ord::get_db_block]

# scan flops by clock
# Each clock domain gets chains of its own: chains 32 to 34 the clk flops,
# chain 35 the pclk flops. The synchronizers' flops are plain flops, so they
# never join a chain.
array set chain_clock {32 clk 33 clk 34 clk 35 pclk}
array set clock_flops {clk {} pclk {}}
foreach clock {clk pclk} {
  set clock_net($clock) [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set found 0
  foreach clock {clk pclk} {
    if {$net eq $clock_net($clock)} {
      lassign [$inst getLocation] x y
      lappend clock_flops($clock) [list [microns $x] [microns $y] $inst]
      set found 1
    }
  }
  if {!$found} {
    error "[$inst getName] is clocked by neither clk nor pclk"
  }
}

# chains of a clock
# The clk flops stand along the whole strip, so their chains take horizontal
# bands of equal counts, from the bottom up, and each walks the strip out and
# back. A chain is then about a third of the flops, below a tile chain's
# length, and no chain sets a longer shift.
array set members {}
foreach clock {clk pclk} {
  set chains {}
  foreach chain [lsort -integer [array names chain_clock]] {
    if {$chain_clock($chain) eq $clock} {
      lappend chains $chain
    }
  }
  set flops [lsort -real -index 1 $clock_flops($clock)]
  set size [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  set first 0
  foreach chain $chains {
    set members($chain) [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
  }
}

# order
# Both ends of a chain are at its scan pins, and a chain walks each side of
# its pins in turn: out along the even columns and back along the odd ones,
# up and down each column. With the pins on the left edge every flop lies on
# one side.
proc chain_order {flops x0} {
  set left {}
  set right {}
  foreach flop $flops {
    lassign $flop x y inst
    if {$x < $x0} {
      lappend left [list [expr {$x0 - $x}] $y $inst]
    } else {
      lappend right [list [expr {$x - $x0}] $y $inst]
    }
  }
  return [concat [column_walk $left] [column_walk $right]]
}

proc column_walk {flops} {
  global scan_column
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 0] / $scan_column)}] $flop
  }
  set out {}
  set back {}
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set cells [lsort -real -index 1 [dict get $columns $column]]
    if {$column % 2 == 0} {
      lappend out {*}[expr {$up ? $cells : [lreverse $cells]}]
      set up [expr {!$up}]
    } else {
      set back [concat [expr {$up ? [lreverse $cells] : $cells}] $back]
    }
  }
  return [concat $out $back]
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -integer [array names chain_clock]] {
  # scan_in, then each QN into the next SI
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set order [chain_order $members($chain) [microns [[[lindex [$in_term getBPins] 0] getBBox] xCenter]]]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $source
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # last QN to scan_out
  # The RTL ties the port low, through a port buffer placed at the pin. The
  # tie cell goes, and the chain's last QN drives the buffer through an AND
  # with the scan enable, so that the port stays low outside shift and the
  # functional mode times no path from the chain's end, which can lie a
  # millimetre from the pin (top-c1: -114 ps on scan_out[32]).
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$out_term getNet] getFirstOutput]
  set tied_pin $out_term
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tied_pin [[$driver getInst] findITerm A]
    set driver [[$tied_pin getNet] getFirstOutput]
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied in the netlist"
  }
  set tied [$driver getNet]
  set last [lindex $order end 2]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  set gated [odb::dbNet_create $block scan_out_gate_$chain]
  [$gate findITerm Y] connect $gated
  $tied_pin disconnect
  $tied_pin connect $gated
  # The tie cell may serve other scan outputs too; it goes with its last.
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  foreach flop $order {
    puts $report [[lindex $flop 2] getName]
  }
  puts "chain $chain: [llength $order] flops on $chain_clock($chain)"
}
close $report

# tile scan inputs
# Each tile's scan input passes an AND with scan_en in the RTL (icn_top), so
# that the functional mode times no path from the scan pins on the left edge
# into a tile (top-r3 placed: -592.6 ps at tile 7's scan_in[0]). Up to top-r4
# this stage inserted those gates; the RTL has carried them since, so that the
# layout and the RTL agree.


# the scan output gates join the supplies
global_connect

write_stage $build/3_5_scan_stitch.odb
