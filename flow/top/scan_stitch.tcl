source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_place.odb

set block [ord::get_db_block]

# scan flops by clock
# Each clock domain gets its own chain. The synchronizers' flops are plain
# flops, so they never join a chain.
array set chain_clock {32 clk 33 pclk}
array set members {}
foreach chain [array names chain_clock] {
  set clock_net($chain) [[$block findBTerm $chain_clock($chain)] getNet]
  set members($chain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set found 0
  foreach chain [array names chain_clock] {
    if {$net eq $clock_net($chain)} {
      lassign [$inst getLocation] x y
      lappend members($chain) [list [microns $x] [microns $y] $inst]
      set found 1
    }
  }
  if {!$found} {
    error "[$inst getName] is clocked by neither clk nor pclk"
  }
}

# order
# The top's flops sit in a wide band, and both ends of a chain are at the
# left edge. A chain therefore walks out along the even columns and back along
# the odd ones, up and down each column in turn.
proc chain_order {flops} {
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
  set order [chain_order $members($chain)]

  # scan_in, then each QN into the next SI
  set in_term [$block findBTerm "scan_in\[$chain\]"]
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
  # tie cell goes and the buffer takes the chain's last QN instead.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$out_term getNet] getFirstOutput]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied in the netlist"
  }
  set tied [$driver getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  foreach flop $order {
    puts $report [[lindex $flop 2] getName]
  }
  puts "chain $chain: [llength $order] flops on $chain_clock($chain)"
}
close $report

write_stage $build/3_5_scan_stitch.odb
