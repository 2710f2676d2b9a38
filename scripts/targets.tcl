# usage: LEVEL=tile|top openroad -no_init -no_splash -exit scripts/targets.tcl
package require json

set level $::env(LEVEL)
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set tile_final [setting TILE_FINAL build/icn_tile]
set top_final [setting TOP_FINAL build/icn_top]
set tile_signoff [setting TILE_SIGNOFF build/signoff/icn_tile]
set top_signoff [setting TOP_SIGNOFF build/signoff/icn_top]
if {$level eq "tile"} {
  set odb [setting TARGETS_ODB $tile_final/6_final.odb]
} else {
  set odb [setting TARGETS_ODB $top_final/6_final.odb]
}

set misses 0
proc target {name measured limit pass} {
  global misses
  puts [format "%-22s %-58s %-22s %s" $name $measured $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr misses
  }
}

# specification's targets
set utilization_target 52.0
set utilization_window 5.0
set aspect_min 4.0
set aspect_max 6.0
set channel_max 10.0
set slvt_max 25.0
set ir_total_pct 3.0
set ir_load 1.25

# the levels' shares of the drop, at the workload's power
proc ir_share {level} {
  set text [read [set file [open signoff/icn_$level.limits.toml]]]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    error "no ir_drop_pct in signoff/icn_$level.limits.toml"
  }
  return $share
}

# IR drop and the power it rests on, from a sign-off run's report
proc ir_figures {folder} {
  set path $folder/report.json
  if {![file exists $path]} {
    return [list "" "no sign-off report in $folder"]
  }
  set report [json::json2dict [read [set file [open $path]]]]
  close $file
  set figures {}
  if {[dict exists $report figures]} {
    set figures [dict get $report figures]
  }
  foreach check {power ir} {
    if {[dict exists $report checks $check figures]} {
      set figures [dict merge $figures [dict get $report checks $check figures]]
    }
  }
  if {![dict exists $figures ir_drop_pct]} {
    return [list "" "ir not run in $path"]
  }
  if {![dict exists $figures power_mw]} {
    return [list "" "power not run in $path"]
  }
  # a check's figures are either numbers or {value V recorded R scale S}
  set drop [dict get $figures ir_drop_pct]
  set power [dict get $figures power_mw]
  foreach name {drop power} {
    set figure [set $name]
    if {[llength $figure] > 1} {
      if {![dict exists $figure value]} {
        error "unreadable figure in $path: $figure"
      }
      set $name [dict get $figure value]
    }
  }
  return [list $drop [format "%.3f%% at %.2f mW" $drop $power]]
}

proc ir_target {name folder share} {
  global ir_load
  set limit [expr {$share * $ir_load}]
  lassign [ir_figures $folder] drop detail
  if {$drop eq ""} {
    target $name "not run: $detail" [format "%.3f%%" $limit] 0
    return ""
  }
  set scaled [expr {$drop * $ir_load}]
  target $name [format "%.3f%% (%s x %.2f)" $scaled $detail $ir_load] [format "%.3f%%" $limit] \
    [expr {$scaled <= $limit}]
  return $scaled
}

# the database
if {![file exists $odb]} {
  target ${level}_database "missing $odb" "final database" 0
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# standard cell area by flavour
# Fill is left out. Taps count towards utilization but not towards the
# flavour shares, and tiles count towards neither.
set cell_area 0.0
set cell_count 0
set slvt_area 0.0
set slvt_count 0
set tap_area 0.0
set tile_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend tile_insts $inst
    continue
  }
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL $name]} {
    set slvt_area [expr {$slvt_area + $area}]
    incr slvt_count
  }
}

if {$level eq "tile"} {
  # outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
  target tile_utilization [format "%.1f%%" $utilization] \
    [format "%.0f%% within %.0f points" $utilization_target $utilization_window] \
    [expr {abs($utilization - $utilization_target) <= $utilization_window}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  target tile_aspect_ratio [format "%.2f:1 (%.3f x %.3f um)" $aspect $width $height] \
    [format "%.0f:1 to %.0f:1" $aspect_min $aspect_max] [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}]
} else {
  # channels between neighbouring tiles in the strip
  set boxes {}
  foreach inst $tile_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 8} {
    target top_channel_width "[llength $boxes] tiles found" "8 tiles" 0
  } else {
    set widest 0.0
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [ord::dbu_to_microns [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
    target top_channel_width [format "%.3f um, widest of 7" $widest] [format "at most %.0f um" $channel_max] \
      [expr {$widest <= $channel_max}]
  }
}

# threshold flavours
set slvt_area_pct [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0.0}]
set slvt_count_pct [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 0.0}]
target ${level}_slvt_area [format "%.2f%% of %.1f um2" $slvt_area_pct $cell_area] \
  [format "at most %.0f%%" $slvt_max] [expr {$slvt_area_pct <= $slvt_max}]
target ${level}_slvt_cells [format "%.2f%% of %d cells" $slvt_count_pct $cell_count] \
  [format "at most %.0f%%" $slvt_max] [expr {$slvt_count_pct <= $slvt_max}]

# static IR drop at 1.25 times the peak workload's power
# The sign-off power comes from the bench's workload run, the conflict-free
# permutation with inverting write data, which is the peak workload. Static
# drop scales with current, so it is scaled by the load factor alone. The
# drops of the two levels add.
if {$level eq "tile"} {
  ir_target tile_ir_drop $tile_signoff [ir_share tile]
} else {
  set top_scaled [ir_target top_ir_drop $top_signoff [ir_share top]]
  lassign [ir_figures $tile_signoff] tile_drop tile_detail
  if {$top_scaled eq "" || $tile_drop eq ""} {
    target ir_drop_both_levels "not run: both levels' sign-off runs needed" [format "%.1f%%" $ir_total_pct] 0
  } else {
    set total [expr {$top_scaled + $tile_drop * $ir_load}]
    target ir_drop_both_levels [format "%.3f%% (tile %s, top scaled above)" $total $tile_detail] \
      [format "%.1f%%" $ir_total_pct] [expr {$total <= $ir_total_pct}]
  }
}

if {$misses > 0} {
  puts "TARGETS FAIL: $misses missed at the $level level"
  exit 1
}
puts "TARGETS PASS: $level level"
