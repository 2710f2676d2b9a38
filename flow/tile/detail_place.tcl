source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/3_4_scan_stitch.odb $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# electrical and timing repair
# Setup is repaired once here, ahead of the clock tree, so that the placed tile
# is judged with sized cells and buffered select nets.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers from repair join the supplies
global_connect

write_stage $build/3_place.odb
