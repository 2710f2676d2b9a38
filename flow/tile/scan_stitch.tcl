source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/3_3_gpl.odb $sdc

set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# scan flops by place
# The tile has one clock and no synchronizer, so every scan flop may go in any
# chain. The strip is cut into equal quarters of flops by x, one chain each,
# and each quarter is walked in a snake of horizontal stripes.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set stripes {}
  foreach flop $members {
    dict lappend stripes [expr {int([lindex $flop 1] / $scan_stripe)}] $flop
  }
  set order {}
  set forward 1
  foreach stripe [lsort -integer [dict keys $stripes]] {
    set row [lsort -real -index 0 [dict get $stripes $stripe]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }

  # links: scan_in, then each QN into the next SI, the last QN to scan_out
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $source
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }
  # The last QN reaches scan_out through an AND with the scan enable, so that
  # the port stays low outside shift, as the RTL ties it, and the functional
  # mode times no path to it: from the last register of a chain to the top's
  # scan pins on the left edge the wire can run nearly 2 mm. The RTL ties the
  # port low through the port buffer; the tie cell goes and the AND drives the
  # buffer.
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
  puts [format "chain %d: %d flops, x %.1f to %.1f um" $chain [llength $order] \
    [lindex $members 0 0] [lindex $members end 0]]
}
close $report

# scan input buffers
# The RTL leaves the scan inputs unread, so placement's port buffering passed
# them by. Each gets its buffer at the pin here, ahead of the first SI.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set box [$term getBBox]
  insert_buffer -buffer_cell $scan_in_buffer -net [[$term getNet] getName] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# the scan output gates and input buffers join the supplies
global_connect

write_stage $build/3_4_scan_stitch.odb
