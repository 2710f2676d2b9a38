source flow/common/session.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1
open_stage $build/5_5_hold.odb $sdc
set_propagated_clock [all_clocks]

# Nets that bear an instance's name (the scan gates' outputs) get a suffix:
# the SPEF's nodes NET:N would otherwise read as that instance's pins
# (STA-1652), and those nets would lose their parasitics.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# results
# Written ahead of extraction, which drops the router's patch shapes from
# every wire and merges short stubs that the GDS then loses.
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# extraction
# Each corner reads the parasitics by itself, or the fast corner's hold is
# judged on the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# reports
file mkdir $build/reports
set timing $build/reports/6_final_timing.txt
set channel [open $timing w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $channel [format "setup wns %.1f ps, tns %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $channel [format "hold wns %.1f ps, tns %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts $channel [format "hold wns %.1f ps, tns %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow min]]]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $build/reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt

# clock arrival at the registers, which the clusters' port registers must match
set channel [open $build/reports/6_final_clock.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $channel [format "register clock arrival, worst corner: %.1f to %.1f ps over %d registers" \
  [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
close $channel
report_clock_skew >> $build/reports/6_final_clock.txt
tee -file $build/reports/6_final_area.txt -quiet {report_design_area}
puts [exec cat $timing]
save_image -resolution 0.1 $build/reports/6_final.png
