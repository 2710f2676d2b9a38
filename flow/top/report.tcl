source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/3_place.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# links by span
# Each span is estimated on the lowest layer that it may take: M6 for
# six-pitch links, M4 for four-pitch links and M2 for the rest.
set chains [link_chains]
set channel [open $reports/3_links.txt w]
put $channel [format "%-5s %-6s %-6s %11s %11s %11s" span layer wires "mean (ps)" "worst (ps)" "slack (ps)"]
foreach {span layers} {6 {M6 M5} 4 {M4 M5} 2 {M2 M5} 1 {M2 M5}} {
  set_wire_rc -signal -layers $layers
  estimate_parasitics -placement
  lassign [link_timing $chains $span] wires mean worst slack
  put $channel [format "%-5d %-6s %-6d %11.0f %11.0f %11.1f" $span [lindex $layers 0] $wires $mean $worst $slack]
}
close $channel

# whole top, worst of the slow and fast corners
# The spine's upper layers stand for all wires here.
set_wire_rc -signal -layers {M4 M5 M6}
estimate_parasitics -placement
set channel [open $reports/3_timing.txt w]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
put $channel [format "setup, ideal clocks: WNS %.1f ps, TNS %.1f ps" $wns $tns]
set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
put $channel [format "hold, ideal clocks: WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $channel
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/3_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_electrical.txt

# cells and rows
set repeaters 0
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match spine_* [$inst getName]]} {
    incr repeaters
  }
}
set tile_top [[[lindex [tiles] 0] getBBox] yMax]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $tile_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set channel [open $reports/3_cells.txt w]
put $channel "placed cells: $cells, of which $repeaters spine repeaters (taps and fill aside)"
put $channel "cell area: [format %.0f [expr {$cell_area / 1e6}]] um2"
put $channel "spine row utilization: [format %.1f [expr {100.0 * $cell_area / $row_area}]]%"
close $channel

# layout pictures
# The whole strip shows placement density, because single cells are below a
# pixel there. The spine at the centre cut shows the cells themselves.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 $width $height] -width 3000 $reports/3_place.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Layers/M1" visible true
set middle [expr {$width / 2.0}]
save_image -area [list [expr {$middle - 100}] 0 [expr {$middle + 100}] $height] -width 2000 $reports/3_place_centre.png
