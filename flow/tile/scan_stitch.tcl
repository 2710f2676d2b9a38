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
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $source

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  foreach flop $order {
    puts $report [[lindex $flop 2] getName]
  }
  puts [format "chain %d: %d flops, x %.1f to %.1f um" $chain [llength $order] \
    [lindex $members 0 0] [lindex $members end 0]]
}
close $report

write_stage $build/3_4_scan_stitch.odb
