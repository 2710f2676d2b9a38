set build build/icn_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set tile_views build/icn_tile/abstract
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set sdc constraints/icn_top.func.sdc

# tiles
# The tiles stand 16 rows above the bottom edge, so that each core and bank
# port reaches its tile pin by a wire of its own. On the tile pins themselves
# the ports' nets had no wire, and extraction wrote nothing for them (top-r4:
# 11,904 nets without parasitics).
set tile_rise 4.32

# scan chains walk columns of this width
set scan_column 5.0
# the gate between a chain's last register and its scan_out
set scan_out_gate AND2x2_ASAP7_75t_R

# clock trunk and trees
# The trunk runs just above the tiles, with a repeater at most every 135 um.
set clock_rc_layer M5
set trunk_rise 3.24
set trunk_step 135
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_leaf_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# buffers ahead of the taps that balance the top's registers to the tiles'
# (about 20 ps each at the slow corner before the first is measured)
set tap_delay_buffer BUFx4_ASAP7_75t_L
set tap_delay_estimate 20.0
set tap_delay_rounds 20
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_leaf_reach 40.0

# region of the APB and configuration registers, under the top edge's middle
# (see place.tcl)
set register_block_width 100.0
set register_block_height 60.0

# timing repair
set setup_margin 5
set hold_margin 8
# the paths other than the links, repaired apart (see cts.tcl), and the
# margins on slew and capacitance
set local_setup_margin 20
# slew limit of the session, the cells' own (ps)
set max_slew 320
set slew_margin 20
set cap_margin 20

# signals stay below the supply mesh on M8 and M9
set min_routing_layer M2
set min_clock_layer M5
set max_routing_layer M7
set layer_adjustment 0.25
set antenna_margin 10
# fillers of every flavour that the top places: without the SLVT ones,
# filler_placement stops (DPL-0050, top-r3) beside SLVT cells
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# The tiles' views are read ahead of the constraints, since read after them
# the tiles' pins went untimed. The platform gives M8 and M9 no resistance,
# which stops the power grid analysis (PSM-0021), so they take the extraction
# rules' values.
proc open_top {odb} {
  global platform sdc tile_views
  read_db $odb
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners slow fast
  foreach tag [asap7_flavours] {
    foreach file [asap7_liberty SS ${tag}VT] {
      read_liberty -corner slow $file
    }
    foreach file [asap7_liberty FF ${tag}VT] {
      read_liberty -corner fast $file
    }
  }
  read_liberty -corner slow $tile_views/icn_tile_slow.lib
  read_liberty -corner fast $tile_views/icn_tile_fast.lib
  read_sdc $sdc
  source $platform/setRC.tcl
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# tile index from the core port that a tile serves, whatever the netlist calls
# the instance
proc tile_index {inst} {
  set net [[$inst findITerm {core_req_valid[0]}] getNet]
  regexp {\[(\d+)\]} [[lindex [$net getBTerms] 0] getName] -> bit
  return [expr {$bit / 8}]
}

proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "icn_tile"} {
      lappend found [list [tile_index $inst] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# the two tile pins that a link net joins, or nothing
proc link_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "icn_tile"} {
      lappend ends $iterm
    }
  }
  if {[llength $ends] == 2 && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    return $ends
  }
  return {}
}

# spine chains: for each tile output on a link, its span and the nets from
# that pin through the repeaters to the tile input at the far end
proc link_chains {} {
  set chains {}
  foreach inst [tiles] {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(long_out_req|long_in_ret|short_out_req|short_in_ret)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set nets {}
      set pin $iterm
      while {1} {
        set net [$pin getNet]
        lappend nets $net
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set next $load
          }
        }
        set stage [$next getInst]
        if {[[$stage getMaster] getName] eq "icn_tile"} {
          break
        }
        foreach output [$stage getITerms] {
          if {[$output isOutputSignal]} {
            set pin $output
          }
        }
      }
      lappend chains [list [expr {abs([tile_index $inst] - [tile_index $stage])}] $iterm $next $nets]
    }
  }
  return $chains
}

proc put {channel text} {
  puts $text
  puts $channel $text
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# spine delay from tile pin to tile pin, and the slack of the whole path
# through both tiles' views, of every link wire of one span with the
# parasitics at hand: wires, mean and worst delay, worst slack
proc link_timing {chains span} {
  # pin properties do not bring the timing up to date by themselves
  sta::worst_slack_cmd max
  set wires 0
  set total 0.0
  set worst 0.0
  set worst_slack 1e9
  foreach chain $chains {
    lassign $chain chain_span from to
    if {$chain_span != $span} {
      continue
    }
    set start [pin_of $from]
    set end [pin_of $to]
    set delay [expr {max([get_property $end arrival_max_rise] - [get_property $start arrival_max_rise], \
      [get_property $end arrival_max_fall] - [get_property $start arrival_max_fall])}]
    set total [expr {$total + $delay}]
    set worst [expr {max($worst, $delay)}]
    set worst_slack [expr {min($worst_slack, [get_property $end slack_max])}]
    incr wires
  }
  return [list $wires [expr {$total / $wires}] $worst $worst_slack]
}
