# Rerouting ECO on a routed database
# The routed state is taken before the edits: each net's pins, each cell's
# place and master. After the edits, cells that were there before and kept
# their master stay LOCKED while detailed placement legalizes the new and
# moved ones, and every net whose pins changed, or one of whose cells moved or
# was resized, loses its wires, for the incremental global route and the
# detailed router to route again. Every other wire stays as it is.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the routed state before the edits
proc eco_snapshot {} {
  global eco_pins_before eco_cell_before
  array unset eco_pins_before
  array unset eco_cell_before
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set eco_pins_before([$net getName]) [eco_net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    set eco_cell_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# detailed placement of the new and moved cells only; the cells named in
# 'moving' are legalized too, from where the caller put them
proc eco_legalize {{moving {}}} {
  global eco_cell_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists eco_cell_before($name)] && [lindex $eco_cell_before($name) 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $name] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# destroys the wires of every changed net; returns the counts of cells that
# are new, moved or resized and of nets to route again
proc eco_unroute_changed {} {
  global eco_pins_before eco_cell_before
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists eco_cell_before($name)]
        || $eco_cell_before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![info exists eco_pins_before($name)] || $eco_pins_before($name) ne [eco_net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return [list [dict size $moved] $rerouted]
}

# Nets that bear an instance's name get the suffix that the final stage gives
# them, since the SPEF's nodes NET:N would otherwise read as that instance's
# pins (STA-1652) and those nets would lose their parasitics. Call it ahead of
# eco_snapshot, and ahead of extraction in the session that writes the SPEF.
proc eco_rename_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# Extraction drops the router's patch shapes from every wire and merges short
# stubs, so a database that has been extracted is never routed again: on
# tile-r10 the detailed route after it reported 887,176 violations at 40% of
# its first pass, on markers of patch size on M2; tile-r2's and tile-r6's ECO
# routes, whose sessions had extracted the same way, reported 1,110,724 and
# 708,010 and were stopped. The ECO's parasitics are therefore extracted in a session
# of their own (eco_extract.tcl) and read here, each corner by itself.
proc eco_read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The route of the changed nets: passes of the router up to 'iterations' over
# the routed database, then antenna repair, each round of which routes again,
# three rounds at most. The router reads a routed database with markers of its
# own that its last count did not have, and its later passes rip up whole
# regions over them (see skew_eco.tcl), so the ECO stages run one pass.
proc eco_detailed_route {report iterations} {
  global antenna_margin
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    incr round
  }
}
