source flow/common/session.tcl
source flow/top/settings.tcl

# swaps of vt_eco.tcl on the routed top as the route ECO left it
read_db $build/5_3_route_eco.odb
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open $build/5_4_vt_swaps.txt]]] "\n"] {
  if {$line eq ""} {
    continue
  }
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
write_db $build/5_4_vt.odb
