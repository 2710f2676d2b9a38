source flow/common/session.tcl
source flow/top/settings.tcl

# swaps of vt_eco.tcl on the routed top as the route ECO left it
read_db $build/5_3_route_eco.odb
set vt_swaps_file $build/5_4_vt_swaps.txt
set vt_output $build/5_4_vt.odb
source flow/common/vt_apply.tcl
