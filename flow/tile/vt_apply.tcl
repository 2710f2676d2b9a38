source flow/common/session.tcl
source flow/tile/settings.tcl

# swaps of vt_eco.tcl on the routed database as the router left it
read_db $build/5_route.odb
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set vt_swaps_file $build/5_3_vt_swaps.txt
set vt_output $build/5_3_vt.odb
source flow/common/vt_apply.tcl
