source flow/common/session.tcl
source flow/tile/settings.tcl

# swaps of vt_eco.tcl on the routed database as the router left it
read_db $build/5_route.odb
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open $build/5_3_vt_swaps.txt]]] "\n"] {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "vt swap: $name or $master not found"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster $twin
    incr count
  }
}
puts "vt swaps applied: $count"
write_db $build/5_3_vt.odb
