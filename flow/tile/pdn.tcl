source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/2_3_scan.odb $sdc

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# M1 and M2 follow the rails as in the platform's grid. Vertical tracks are
# plentiful in a 5:1 tile, so the M5 straps keep the platform's 5.4 um pitch and
# take 8% of M5 next to the edge pins. The M6 straps, which are also the
# tile's supply pins, keep the platform's pitch too and take 14% of M6. At
# half that density most of the tile's drop (0.63% in tile-r4) lay along the
# M5 straps midway between the M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]

# center the M6 straps in the core height
set core [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set pair [expr {2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing]}]
set pitch [dict get $strap_m6 pitch]
set gaps [expr {floor(($core_height - $pair) / $pitch)}]
set offset [expr {($core_height - $pair - $gaps * $pitch) / 2.0}]
add_pdn_stripe -grid tile -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_stage $build/2_4_pdn.odb
