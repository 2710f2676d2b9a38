source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/3_place.odb $sdc
estimate_parasitics -placement
file mkdir $build/reports

# Clocks are still ideal here. Setup is read at the slow corner and hold at the
# fast one, both in the functional mode with the derates and uncertainty of the SDC.
set timing $build/reports/3_place_timing.txt
set channel [open $timing w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $channel [format "setup wns %.1f ps, tns %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $channel [format "hold wns %.1f ps, tns %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/3_place_paths.txt

# worst path at each port budget
foreach ports {
  {long_in_req* long_out_ret* short_in_req*}
  {short_out_ret*}
  {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb* core_req_tag* bank_rsp_rdata*}
  {rst_n tile_id* arb_enable* hold scan_in*}
} {
  report_checks -path_delay max -scenes slow -from [get_ports $ports] -group_path_count 1 -format summary >> $timing
}
foreach ports {
  {long_out_req* long_in_ret* short_out_req* short_in_ret*}
  {core_req_ready* core_rsp_* bank_req_*}
  {idle nack_count* scan_out*}
} {
  report_checks -path_delay max -scenes slow -to [get_ports $ports] -group_path_count 1 -format summary >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.txt
tee -file $build/reports/3_place_area.txt -quiet {report_design_area}

puts [exec cat $timing]
puts [exec cat $build/reports/3_place_area.txt]

# layout picture
save_image -resolution 0.1 $build/reports/3_place.png
