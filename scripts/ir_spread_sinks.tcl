# usage: openroad -exit scripts/ir_spread_sinks.tcl with IR_DB (a top's
# database, only read), IR_BLOCK (the hardened block's master), IR_PIECE_UM and
# IR_SINKS_DB (the copy written)
# The solver draws a block's whole current from one node, tied to the middle of
# each of its supply pin shapes. The copy cuts each of those shapes into pieces
# with a sink instance on each, so that ir_spread.tcl can draw the block's
# current along the whole length of its straps.
if {[catch {
set source $env(IR_DB)
set target $env(IR_SINKS_DB)
set block_master $env(IR_BLOCK)
set piece [expr {round($env(IR_PIECE_UM) * 1000)}]
if {![file isfile $source]} { error "$source is missing" }

read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} { lappend blocks $inst }
}
if {$blocks eq {}} { error "no instance of $block_master in $source" }
set master [[lindex $blocks 0] getMaster]
set lib [$master getLib]
set width [$master getWidth]
set height [$master getHeight]

# supply pin pieces
proc sink_master {lib layer signal length thickness} {
  set name "ir_sink_${signal}_[$layer getName]_${length}x$thickness"
  set sink [$lib findMaster $name]
  if {$sink ne "NULL" && $sink ne ""} { return $sink }
  set sink [odb::dbMaster_create $lib $name]
  $sink setType BLOCK
  $sink setWidth $length
  $sink setHeight $thickness
  set terminal [odb::dbMTerm_create $sink $signal INOUT $signal]
  odb::dbBox_create [odb::dbMPin_create $terminal] $layer 0 0 $length $thickness
  $sink setFrozen
  return $sink
}

set count 0
foreach terminal [$master getMTerms] {
  set signal [$terminal getSigType]
  if {$signal ni {POWER GROUND}} continue
  foreach mpin [$terminal getMPins] { foreach box [$mpin getGeometry] {
    if {[$box isVia]} continue
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst $blocks {
      set net [[$inst findITerm [$terminal getName]] getNet]
      if {$net eq "NULL" || $net eq ""} { error "[$inst getName]/[$terminal getName] is on no net" }
      lassign $shape x1 y1 x2 y2
      set bx [[$inst getBBox] xMin]
      set by [[$inst getBBox] yMin]
      switch [$inst getOrient] {
        R0 { }
        MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default { error "[$inst getName] stands in [$inst getOrient], which this script does not turn" }
      }
      if {$y2 - $y1 > $x2 - $x1} { error "$block_master has an upright supply pin shape, which this script does not cut" }
      set pieces [expr {int(ceil(double($x2 - $x1) / $piece))}]
      set length [expr {($x2 - $x1) / $pieces}]
      set sink [sink_master $lib [$box getTechLayer] $signal $length [expr {$y2 - $y1}]]
      for {set k 0} {$k < $pieces} {incr k} {
        set sink_inst [odb::dbInst_create $block $sink "[$inst getName]_ir_sink_[incr count]"]
        $sink_inst setLocation [expr {$bx + $x1 + $k * $length}] [expr {$by + $y1}]
        $sink_inst setPlacementStatus FIRM
        [$sink_inst findITerm $signal] connect $net
      }
    }
  } }
}
puts "ir_spread_sinks: $count sinks on the supply pins of [llength $blocks] $block_master instances, [expr {$piece / 1000.0}] um pieces"

write_db $target
} error]} { puts "Error: $error"; exit 1 }
