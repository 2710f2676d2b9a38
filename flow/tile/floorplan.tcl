source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/1_synth.odb $sdc

# cell area
# Flops are counted at the size of their scan twins, which replace them in the
# scan stage, so that the placed tile lands at the target utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# outline
# The die is aspect_ratio long and its core, inside the margins, holds the cells
# at the target utilization: (a h - 2 mx) (h - 2 my) = core area gives h.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_area [expr {$scan_area / $utilization}]
set b [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
set c [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set core_height [expr {$row_height * round(($height - 2 * $core_margin_y) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "tile cells %d (%d flops), %.1f um2, with scan flops %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $scan_area]
puts [format "tile die %.3f x %.3f um (aspect %.2f), core %.3f x %.3f um (%.1f um2, %.1f%% utilization)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# taps
set tap TAPCELL_ASAP7_75t_[lindex [asap7_flavours] 0]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

write_stage $build/2_1_floorplan.odb
