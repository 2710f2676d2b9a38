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
# The trunk runs just above the tiles, in rows of its own under the lanes
# (trunk_band), with a repeater at most every 135 um.
set clock_rc_layer M5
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

# region of the APB and configuration registers, at the left end of the spine
# beside the APB pins (see place.tcl)
set register_block_width 100.0
set register_block_height 60.0

# configuration pipeline rows under the top edge, the stages to the tiles in
# the upper half and the stages from the tiles in the lower
set config_rows 10

# lane heights
# Each link's wires run along the spine in a lane of their own (spine.tcl).
# At the global router's derated capacity (GRT-0053 on top-r9: M2 18.4, M4
# 15.5 and M6 10.6 tracks per um) a row of 0.27 um carries 7.0 wires on M4
# and M6, and 12.0 on M2, M4 and M6. A link has 103 or 104 wires. The halves
# of the four- and six-pitch links reach two and three tile pitches and must
# keep off M2: 15 rows carry a four-pitch link at full capacity, and the
# six-pitch lanes take 17 (88%), since their halves are the longest. The
# two-pitch and short links reach one pitch and may use M2: 10 rows (87%).
# Extracted, the six-pitch halves at the minimum spacing missed by 120.3 ps
# (top-r11), and a delay model fitted to that extraction found no repeater
# spacing or size that closes them, while twice the spacing on M4 to M7 does
# (runs/top-r12.rst). Their lanes have twice the rows, 34, sized for that
# spacing, which neither router could apply in time (global_route.tcl), so
# their wires run at the minimum spacing in lanes with room to spare.
array set lane_span_rows {6 34 4 15 2 10 1 10}
# rows between the tiles' top edge and the first lane: the tiles' keep-out,
# the six rows of the repeaters just above the tile pins (spine.tcl), and four
# rows for the clock trunk (trunk_band), which ran 2 rows into the lowest
# six-pitch lane and there lost its M6 tracks to the halves in detailed route
# (top-r11: legs of equal length from 51 to 86 ps, the tiles' clock pins
# spread over 80 ps). The global route keeps those four rows' M6 for the trunk
# (trunk_band_adjustment).
set lane_floor_rows 14
set trunk_band_rows 4
set trunk_band_adjustment 0.6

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

# The first row above the tiles' keep-out (four rows over their top edge),
# where the repeaters above the tile pins start (spine.tcl).
proc edge_row {} {
  global tile_rise
  set row_height [dbu 0.27]
  set height [[[lindex [tiles] 0] getMaster] getHeight]
  return [expr {([dbu $tile_rise] + $height + [dbu 1.08] + $row_height - 1) / $row_height}]
}

# the clock trunk's rows, first and last: above the six rows of the edge
# repeaters and below the first lane
proc trunk_band {} {
  global trunk_band_rows lane_floor_rows
  set first [expr {[edge_row] + 6}]
  set last [expr {$first + $trunk_band_rows - 1}]
  if {$last >= [edge_row] + $lane_floor_rows - 4} {
    error "trunk_band: rows $first to $last reach the first lane"
  }
  return [list $first $last]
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

proc is_tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "icn_tile"}]
}

# the long links' register stages, by instance name, with each stage's own
# reset register, which takes no tile pin
proc link_stage_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_link_stage.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the configuration pipeline's registers, by instance name: a list of
# {tile direction stage flop}, the direction to or from the tile, and stage 0
# next to the source. Registers of stage s stand under g_stage[s], but the
# last stage's value registers carry the pipeline's output name. They follow
# the stages that hold value registers, which are those of more than one flop
# (beside a stage's value registers may stand its one reset register).
proc config_stage_flops {} {
  set found {}
  array set size {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_config\[(\d+)\]\.u_(to|from)_tile\.(.*)$} $name -> tile direction rest]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set stage last
    if {[regexp {^g_stage\[(\d+)\]\.} $rest -> stage]} {
      incr size($tile,$direction,$stage)
    }
    lappend found [list $tile $direction $stage $inst]
  }
  set flops {}
  foreach item $found {
    lassign $item tile direction stage inst
    if {$stage eq "last"} {
      set stage 0
      foreach key [array names size $tile,$direction,*] {
        if {$size($key) > 1} {
          incr stage
        }
      }
    }
    lappend flops [list $tile $direction $stage $inst]
  }
  return $flops
}

# From a driving pin, the nets along a link wire and the pin that ends it: a
# tile's input or a register's data input. The wire passes buffers and
# inverters, and the reset gate ahead of a stage's valid bit. A register's
# output also feeds the next register's scan input, which the wire leaves
# aside.
proc follow_wire {driver} {
  set nets {}
  set pin $driver
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set repeater {}
    set gate {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[is_tile $inst] || ([$master isSequential] && [[$load getMTerm] getName] eq "D")} {
        return [list $nets $load]
      }
      if {[$master isSequential]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set repeater $inst
      } else {
        set gate $inst
      }
    }
    set next [expr {$repeater ne "" ? $repeater : $gate}]
    if {$next eq ""} {
      break
    }
    set pin {}
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  return [list $nets {}]
}

# from a register's data input back to the tile pin that drives it, through
# repeaters and up to three gates: that pin and the cells between, or nothing
proc wire_source {iterm {gates 0} {hops 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_tile $inst]} {
    return [list $driver {}]
  }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    incr gates
  }
  if {[[$inst getMaster] isSequential] || $gates > 3 || $hops > 64} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set found [wire_source $input $gates [expr {$hops + 1}]]
      if {[llength $found]} {
        return [list [lindex $found 0] [concat [lindex $found 1] [list $inst]]]
      }
    }
  }
  return {}
}

proc stage_output {flop} {
  set qn [$flop findITerm QN]
  if {$qn eq "NULL"} {
    set qn [$flop findITerm Q]
  }
  return $qn
}

# every link wire as the indices of the two tiles that it joins, through a
# register stage or not
proc link_wire_tiles {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set ends [link_ends $net]
    if {$ends ne ""} {
      lappend wires [list [tile_index [[lindex $ends 0] getInst]] [tile_index [[lindex $ends 1] getInst]]]
    }
  }
  foreach flop [link_stage_flops] {
    set from [lindex [wire_source [$flop findITerm D]] 0]
    if {$from eq ""} {
      continue
    }
    set to [lindex [follow_wire [stage_output $flop]] 1]
    if {$from eq "" || $to eq "" || ![is_tile [$to getInst]]} {
      error "link stage [$flop getName] does not join two tiles"
    }
    lappend wires [list [tile_index [$from getInst]] [tile_index [$to getInst]]]
  }
  return $wires
}

# The key of the spine link that a net or a register stage belongs to: a
# short link by the tile and index of its outgoing end, four short links a
# tile, and a long link by its register stage's instance name. Nothing for a
# net that is not on a short link.
proc short_link_key {net} {
  global short_link_width
  if {![info exists short_link_width]} {
    foreach bus {req ret} {
      set bits 0
      foreach mterm [[[lindex [tiles] 0] getMaster] getMTerms] {
        if {[string match "short_out_$bus\\\[*" [$mterm getName]]} {
          incr bits
        }
      }
      set short_link_width($bus) [expr {$bits / 4}]
    }
  }
  foreach iterm [link_ends $net] {
    if {[regexp {^short_out_(req|ret)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
      return "short_[tile_index [$iterm getInst]]_[expr {$bit / $short_link_width($bus)}]"
    }
  }
  return {}
}

proc long_link_key {flop} {
  set name [string map {\\ {}} [$flop getName]]
  return [string trimright [string range $name 0 [expr {[string first u_link_stage $name] - 1}]] .]
}

# Lanes for links given as {key span low high}: within a span, links taken in
# order of their low ends share a lane when their extents do not meet, which
# needs no more lanes than the most links at any cut. The longest span takes
# the lowest lanes. Returns a list of the lane of each key, and the lanes of
# each span.
proc spine_lanes {links} {
  array set lane_of {}
  set span_lanes {}
  set lane_count 0
  foreach span [lsort -integer -decreasing -unique [lmap link $links {lindex $link 1}]] {
    set lane_ends {}
    foreach link [lsort -real -index 2 [lsearch -all -inline -index 1 -integer $links $span]] {
      lassign $link key - low high
      set chosen [llength $lane_ends]
      for {set lane 0} {$lane < [llength $lane_ends]} {incr lane} {
        if {[lindex $lane_ends $lane] < $low} {
          set chosen $lane
          break
        }
      }
      if {$chosen == [llength $lane_ends]} {
        lappend lane_ends 0
      }
      lset lane_ends $chosen $high
      set lane_of($key) [expr {$lane_count + $chosen}]
    }
    lappend span_lanes $span [llength $lane_ends]
    incr lane_count [llength $lane_ends]
  }
  return [list [array get lane_of] $span_lanes]
}

# Spine chains: each tile output on a link and each link stage's output, with
# the nets from there through the repeaters to the tile input or the stage that
# takes it, and the span of its link in tile pitches. A long link's chains are
# its halves, each of about half its span.
proc link_chains {} {
  set starts {}
  foreach inst [tiles] {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(long_out_req|long_in_ret|short_out_req|short_in_ret)\[} [[$iterm getMTerm] getName]]} {
        lappend starts $iterm
      }
    }
  }
  foreach flop [link_stage_flops] {
    if {[wire_source [$flop findITerm D]] ne ""} {
      lappend starts [stage_output $flop]
    }
  }
  set found {}
  array set stage_tiles {}
  foreach start $starts {
    lassign [follow_wire $start] nets end
    if {$end eq ""} {
      error "the link wire from [[$start getInst] getName]/[[$start getMTerm] getName] ends nowhere"
    }
    lappend found [list $start $end $nets]
    if {[is_tile [$start getInst]] && ![is_tile [$end getInst]]} {
      lappend stage_tiles([$end getInst]) [tile_index [$start getInst]]
    } elseif {![is_tile [$start getInst]] && [is_tile [$end getInst]]} {
      lappend stage_tiles([$start getInst]) [tile_index [$end getInst]]
    }
  }
  set chains {}
  foreach item $found {
    lassign $item from to nets
    if {[is_tile [$from getInst]] && [is_tile [$to getInst]]} {
      set span [expr {abs([tile_index [$from getInst]] - [tile_index [$to getInst]])}]
    } else {
      set stage [expr {[is_tile [$from getInst]] ? [$to getInst] : [$from getInst]}]
      if {[llength $stage_tiles($stage)] != 2} {
        error "link stage [$stage getName] does not join two tiles"
      }
      lassign $stage_tiles($stage) a b
      set span [expr {abs($a - $b)}]
    }
    lappend chains [list $span $from $to $nets]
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

# spine delay from the driving pin (a tile's output or a link stage's) to the
# pin that takes the wire (a tile's input or a link stage's data input), and
# the slack there, of every link wire of one span with the parasitics at hand:
# wires, mean and worst delay, worst slack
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
  if {!$wires} {
    error "no link wire of span $span"
  }
  return [list $wires [expr {$total / $wires}] $worst $worst_slack]
}

# region of the APB and configuration registers: the left end of the spine,
# centred on the APB pins
proc register_block_box {} {
  global register_block_width register_block_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tile_top [[[lindex [tiles] 0] getBBox] yMax]
  set sum 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match apb_* [$bterm getName]] && [llength [$bterm getBPins]]} {
      incr sum [[$bterm getBBox] yCenter]
      incr count
    }
  }
  if {!$count} {
    error "register_block_box: no APB pin is placed"
  }
  set half [expr {[dbu $register_block_height] / 2}]
  set y [expr {$sum / $count}]
  set y [expr {min(max($y, $tile_top + $half), [$core yMax] - $half)}]
  return [list [$core xMin] [expr {$y - $half}] [expr {[$core xMin] + [dbu $register_block_width]}] [expr {$y + $half}]]
}
