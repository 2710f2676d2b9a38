# The tiles are black boxes read from their own views. Yosys records every
# parameter of the tile on each instance, which the netlist readers of the
# later stages refuse, so they are dropped here.
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:icn_tile]] {
  lappend names $name
}
set arguments {}
foreach name [lsort -unique $names] {
  lappend arguments -unset $name
}
if {[llength $arguments]} {
  setparam {*}$arguments t:icn_tile
}
