# usage: CORNER=slow|fast MODE=func|shift sta -no_init -no_splash -exit scripts/flat_timing.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER slow]
set mode [setting MODE func]
set tile_final [setting TILE_FINAL build/icn_tile]
set top_final [setting TOP_FINAL build/icn_top]
set top_netlist [setting TOP_NETLIST $top_final/6_final.v]
set top_spef [setting TOP_SPEF $top_final/6_final.spef]
set tile_netlist [setting TILE_NETLIST $tile_final/6_final.v]
set tile_spef [setting TILE_SPEF $tile_final/6_final.spef]
set sdc constraints/icn_top.$mode.sdc

# setup at the slow corner, hold at the fast one
switch $corner {
  slow {
    set corner_tag SS
    set check max
    set check_name setup
  }
  fast {
    set corner_tag FF
    set check min
    set check_name hold
  }
  default {
    puts "FLAT TIMING FAIL: corner '$corner' is neither slow nor fast"
    exit 1
  }
}
set label "$mode $check_name at $corner"

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${release}.lib.gz
  }
  lappend liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach file [concat $liberty $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if {![file exists $file]} {
    puts "FLAT TIMING FAIL ($label): missing $file"
    exit 1
  }
}

# libraries and both levels' netlists
foreach file $liberty {
  read_liberty $file
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design icn_top

# parasitics, the top's and one set for each tile instance
set tiles [get_cells -hierarchical -filter "ref_name == icn_tile"]
if {[llength $tiles] != 8} {
  puts "FLAT TIMING FAIL ($label): [llength $tiles] tile instances, expected 8"
  exit 1
}
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
read_parasitics

# constraints
# With the tree built, the port budgets count from a reference register at
# the mean arrival, which the parasitics place; the SDC's loads then need the
# parasitics read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The tile's own exception, which its constraints carry and the tile's
# sign-off times with: its index register never changes out of reset (the
# tile's RTL asserts it, scripts/tile_id_assert.sh shows the assertion fire).
if {$mode eq "func"} {
  set index_registers [get_cells -hierarchical {tile_id_q*}]
  puts "tile index registers with two cycles: [llength $index_registers]"
  if {![llength $index_registers]} {
    puts "FLAT TIMING FAIL (no tile index register found for the tile's exception)"
    exit 1
  }
  set_multicycle_path -setup 2 -from $index_registers
  set_multicycle_path -hold 1 -from $index_registers
}
read_parasitics
report_parasitic_annotation

# results
report_checks -path_delay $check -group_path_count 5 -format summary
report_checks -path_delay $check -fields {slew cap} -digits 1
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
puts [format "worst %s slack %.1f ps, total negative %.1f ps (%s)" $check_name $worst $total $label]
if {$worst < 0} {
  puts "FLAT TIMING FAIL ($label)"
  exit 1
}
puts "FLAT TIMING PASS ($label)"
