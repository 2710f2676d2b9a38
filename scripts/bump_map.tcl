# usage: openroad -exit scripts/bump_map.tcl with BUMP_DB (a database with the
# top's power grid), BUMP_MAP (the hand-off file) and BUMP_TOML (the sign-off
# configuration whose [power] table is rewritten)
set pitch 50.0
set landing 20.0

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# array
# Bumps stand on a 50 um array centred on the block, and a bump's net
# alternates along both rows and columns.
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]
puts [format "bumps: %d x %d on a %.0f um pitch, first at (%.3f, %.3f)" $columns $rows $pitch $x0 $y0]

# M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

# feed points
# A bump lands on every strap of its net under its 20 um landing, and feeds
# each of them along the landing, at points 2.5 um apart. At two points 10 um
# apart, the top's drop read 3.68% (top-r6), as if each bump met its straps
# at two vias.
set map [open $::env(BUMP_MAP) w]
puts $map "bump,net,x_um,y_um,landing_um"
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    puts $map [format "B%d_%d,%s,%.3f,%.3f,%.1f" $row $column $net $x $y $landing]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2.0}]
      if {abs($centre - $x) <= $landing / 2.0 && $bottom <= $y - $landing / 2.0 && $top >= $y + $landing / 2.0} {
        foreach offset {-10.0 -7.5 -5.0 -2.5 0.0 2.5 5.0 7.5 10.0} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
        }
        incr found
      }
    }
    if {$found == 0} {
      error "bump B${row}_$column ($net) lands on no M9 strap of its net"
    }
  }
}
close $map

# sign-off table
set channel [open $::env(BUMP_TOML)]
set text [read $channel]
close $channel
set start [string first "# power of the workload window" $text]
if {$start >= 0} {
  set text [string range $text 0 [expr {$start - 1}]]
}
set text "[string trimright $text]\n\n"
append text "# power of the workload window (the peak workload), and the feed points\n"
append text "# under the bumps, written by scripts/bump_map.tcl\n\[power\]\n"
append text "from_ns = \"workload_start_ns\"\nto_ns = \"workload_end_ns\"\n"
foreach net {VDD VSS} {
  append text "sources.$net = \[\n"
  set points [dict get $sources $net]
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    append text "  [join [lrange $points $index [expr {$index + 3}]] {, }],\n"
  }
  append text "\]\n"
}
set channel [open $::env(BUMP_TOML) w]
puts -nonewline $channel $text
close $channel
puts "feed points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS"
