source flow/common/session.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1

# Threshold-voltage ECO on the routed top
# The top's last setup and hold misses on extracted parasitics are mended as
# on the tile (flow/tile/vt_eco.tcl): cells go to their SLVT or RVT twins,
# which share outline and pins, so no wire moves and the route stands. The
# global-route repair stage could only estimate the wires; this stage reads
# them. The tiles are timed by their views. Nothing here moves the clock's
# leaves: the top's link-stage registers keep the arrival that the tree gave
# them against the tiles' (the link-skew check reads it).
open_top $build/5_3_route_eco.odb
# Nets that bear an instance's name get a suffix, as in final.tcl, or their
# parasitics would be read as that instance's pins (STA-1652).
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

source flow/common/vt_eco.tcl

setup_rounds 1
report_worst_slack -max
report_worst_slack -min

set slowed_leaves {}
set vt_swaps_file $build/5_4_vt_swaps.txt
source flow/common/vt_eco_hold.tcl
