source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
open_top $build/5_4_vt.odb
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
set reports $build/reports
file mkdir $reports
set timing $reports/6_final_timing.txt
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
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
clock_report $reports/6_final_clock.txt
tee -file $reports/6_final_area.txt -quiet {report_design_area}
puts [exec cat $timing]

# links by span on the extracted wires
set channel [open $reports/6_final_links.txt w]
put $channel [format "%-5s %-6s %11s %11s %11s" span wires "mean (ps)" "worst (ps)" "slack (ps)"]
set chains [link_chains]
foreach span {6 4 2 1} {
  lassign [link_timing $chains $span] wires mean worst slack
  put $channel [format "%-5d %-6d %11.0f %11.0f %11.1f" $span $wires $mean $worst $slack]
}
close $channel

# at 0.1 um a pixel the top exceeds the image writer (GUI-0078, top-r4)
save_image -resolution 1.0 $reports/6_final.png
