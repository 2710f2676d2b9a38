# Chains by clock leaf
# The chains are stitched by place before the tree, each a snake over a
# quarter of the strip. A shift path joins two registers with no logic
# between them, so wherever the two hang on different leaves of the tree, the
# skew between the leaves is made up by hold buffers: tile-r3 took 6,549 of
# them after the tree (+6.6% of area), most at SI pins. Once the tree is
# built, each chain keeps its registers, its length and its ends, and is walked
# again leaf by leaf: the leaves in the order of their registers' mean place
# along the old snake, and the registers of one leaf in their old order.

proc read_chains {file} {
  set chains {}
  set chain ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain {}
    } elseif {$chain ne "" && $line ne ""} {
      dict lappend chains $chain $line
    }
  }
  close $channel
  return $chains
}

proc reorder_chains {old_report new_report} {
  set block [ord::get_db_block]
  set chains [read_chains $old_report]
  set channel [open $new_report w]
  set hops_before 0
  set hops_after 0
  dict for {chain names} $chains {
    set flops {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $chain: no register $name"
      }
      lappend flops $inst
    }

    # leaves, each with its registers in the old order and their mean place
    set leaves {}
    set index 0
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $index $inst]
      incr index
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
      foreach member [dict get $leaves [lindex $entry 1]] {
        lappend order [lindex $member 1]
      }
    }

    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }

    # rewire: the first SI keeps the scan_in side, the gate ahead of scan_out
    # takes the new last QN
    set source [[[lindex $flops 0] findITerm SI] getNet]
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
      error "chain $chain: no scan_out_gate_$chain"
    }
    set loose {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend loose [$si getNet]
      $si disconnect
    }
    set gate_input [$gate findITerm A]
    lappend loose [$gate_input getNet]
    $gate_input disconnect
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_after
      }
      set previous $leaf
    }
    $gate_input connect $source

    # Buffers that repair put on the old shift nets and that now drive
    # nothing go, with their nets.
    while {[llength $loose]} {
      set next {}
      foreach net $loose {
        if {[$block findNet [$net getName]] eq "NULL"} {
          continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
          continue
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
          lappend next $input
        }
      }
      set loose $next
    }

    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
    foreach inst $order {
      puts $channel [$inst getName]
    }
  }
  close $channel
  puts "scan chains by clock leaf: $hops_before changes of leaf along the chains before, $hops_after after"
}
