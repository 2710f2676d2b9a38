# swaps of the threshold-voltage ECO on the routed database as the router left
# it: the caller opens the database and names the list (vt_swaps_file) and the
# database to write (vt_output)
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open $vt_swaps_file]]] "\n"] {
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
write_db $vt_output
