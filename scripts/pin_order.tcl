# usage: openroad -exit scripts/pin_order.tcl with PIN_DB (a database with the
# top's pins) and PIN_ORDER (the hand-off file)
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(core|bank)_} [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    error "[$bterm getName] is not on the bottom edge"
  }
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}]]
}

set channel [open $::env(PIN_ORDER) w]
puts $channel "order,pin,direction,layer,x_um,width_um"
set order 0
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x name direction layer width
  puts $channel [format "%d,%s,%s,%s,%.3f,%.3f" $order $name $direction $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $width]]
  incr order
}
close $channel
puts "pin order: $order core and bank pins on the bottom edge"
