source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_4_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and the spine
# Over the tiles the grid starts at M7. In the spine, M5 and M6 pairs stand
# every 5.4 um. At 10.8 um the first VSS strap above the tiles stood 9 um over
# their edge, and the repeaters in the rows below it read 2.67% (top-r9 placed,
# make ir-spread), against 0.82% at 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 2.46 um in from the left edge, clear of the APB and
# scan pins (top-r4: 94 routing violations and a short to VSS where its via
# stack at 0.3 um met their access).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.46
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# mesh under the bumps
# Every 20 um bump landing covers four M9 straps of each net, wherever the
# 50 um bump array falls on this 5 um pattern. At a 10 um pitch the top's drop
# was 3.4% (VDD) and 3.9% (VSS) at its own cells, worst beside the tiles
# (top-r4), against its 1.9% share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0

# vias
# M6 to M7 and M8 to M9 take wider cut pitches than pdngen's own, which break
# the kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps are their supply pins
define_pdn_grid -name tiles -macro -cells icn_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_stage $build/2_5_pdn.odb
