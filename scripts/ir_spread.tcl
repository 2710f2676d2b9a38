# usage: openroad -exit scripts/ir_spread.tcl with IR_SINKS_DB (the copy from
# ir_spread_sinks.tcl), IR_NET, IR_SIGNOFF and IR_BLOCK_SIGNOFF (the top's and
# the block's sign-off runs), IR_BLOCK, IR_CONFIG (a sign-off configuration with
# power.sources) and IR_OUT; IR_PARTIAL_POWER for a database whose cells the run
# does not all name
# Static drop of one net with each block's current spread along its supply
# pins. Layer resistances and supply come from the run's ir check, cell powers
# from its power check, a block's power and own drop from the block's run.
package require json

if {[catch {
set net_name $env(IR_NET)
set run $env(IR_SIGNOFF)
set block_run $env(IR_BLOCK_SIGNOFF)
set block_master $env(IR_BLOCK)
set config $env(IR_CONFIG)
set out $env(IR_OUT)
set scale 1.25
set limit_pct 3.0
set top_share_pct 1.9

proc read_file {path} {
  if {![file isfile $path]} { error "$path is missing" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

read_db $env(IR_SINKS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { error "no net $net_name" }

# layer resistances and supply of sign-off's ir check
set setup [read_file $run/ir/$net_name.tcl]
if {![regexp {set ::so::ohms \[list ([^\]]+)\]} $setup -> ohms]} { error "$run/ir/$net_name.tcl gives no layer resistances" }
if {![regexp {set ::so::volts "([0-9.]+)"} $setup -> volts]} { error "$run/ir/$net_name.tcl gives no supply" }
foreach {layer ohms_square} [string map {\" {}} $ohms] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || $tech_layer eq ""} { error "no layer $layer in the database" }
  $tech_layer setResistance $ohms_square
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# feed points under the bumps
# Each point becomes a square of its strap's width, on the net's top layer.
if {[catch {exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
  for layer, x, y in tomllib.load(handle)["power"]["sources"][sys.argv[2]]:
    print(layer, x, y)
} $config $net_name} points]} { error "$config gives no power.sources for $net_name: $points" }
set feed_layers [dict create]
foreach {layer x y} $points { dict set feed_layers $layer {} }
set straps {}
foreach swire [$net getSWires] { foreach box [$swire getWires] {
  if {[$box isVia] || ![dict exists $feed_layers [[$box getTechLayer] getName]]} continue
  lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
} }
set dbu [$block getDbUnitsPerMicron]
set feeds {}
foreach {layer x y} $points {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach strap $straps {
    lassign $strap strap_layer x1 y1 x2 y2
    if {$strap_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
      lappend feeds [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set found 1
      break
    }
  }
  if {!$found} { error "feed point $layer ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies on no $net_name wire" }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net $net_name] }
foreach other [$net getBTerms] { foreach pin [$other getBPins] { odb::dbBPin_destroy $pin } }
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
  lassign $feed layer x1 y1 x2 y2
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
$pin setPlacementStatus FIRM

# cell powers
set scene [sta::cmd_scene]
set lines [split [string trim [read_file $run/power/instances.tsv]] "\n"]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { error "$run/power/instances.tsv has an unknown header" }
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set missing {}
set cell_watts 0.0
set master_watts [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { error "$run/power/instances.tsv: unread line '$line'" }
  lassign $fields name cell
  set watts [lindex $fields 5]
  if {$cell eq $block_master} continue
  dict lappend master_watts $cell $watts
  if {![dict exists $by_name $name]} { lappend missing $name; continue }
  psm::set_inst_power [dict get $by_name $name] $scene $watts
  set cell_watts [expr {$cell_watts + $watts}]
  dict unset by_name $name
}
# A database ahead of the run names some cells differently: with
# IR_PARTIAL_POWER those take the mean power of their cell in the run.
set unnamed {}
dict for {name inst} $by_name {
  if {[[$inst getMaster] getName] ne $block_master && ![regexp {_ir_sink_[0-9]+$} $name]} { lappend unnamed $inst }
}
if {$missing ne {} || $unnamed ne {}} {
  if {![info exists env(IR_PARTIAL_POWER)]} {
    error "[llength $missing] instances of $run/power/instances.tsv are not in the database, and [llength $unnamed] of the database not in the list"
  }
  set estimated 0
  foreach inst $unnamed {
    set cell [[$inst getMaster] getName]
    if {![dict exists $master_watts $cell]} continue
    set samples [dict get $master_watts $cell]
    set watts [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
    psm::set_inst_power $inst $scene $watts
    set cell_watts [expr {$cell_watts + $watts}]
    incr estimated
  }
  puts "ir_spread: [llength $missing] instances of the run not in the database; [llength $unnamed] of the database not in the run, $estimated of them at their cell's mean power"
}
unset lines by_name master_watts

# block power along its pins
set report [json::json2dict [read_file $block_run/report.json]]
if {![dict exists $report figures power_mw]} { error "$block_run/report.json gives no power_mw" }
set block_watts [expr {[dict get $report figures power_mw] / 1000.0}]
set block_drop_pct ""
foreach item [dict get $report checks ir items] {
  if {[dict get $item name] eq "drop/$net_name" && [regexp {^([0-9.]+) %} [dict get $item text] -> pct]} { set block_drop_pct $pct }
}
if {$block_drop_pct eq ""} { error "$block_run/report.json gives no drop for $net_name" }
set sinks [dict create]
set sink_length [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    psm::set_inst_power $inst $scene 0
    dict set sinks [$inst getName] {}
    dict set sink_length [$inst getName] 0
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ir_sink_[0-9]+$} [$inst getName] -> owner]} continue
  set terminal [lindex [$inst getITerms] 0]
  if {[$terminal getNet] ne $net} continue
  if {![dict exists $sinks $owner]} { error "sink [$inst getName] belongs to no $block_master" }
  dict lappend sinks $owner $inst
  dict incr sink_length $owner [[$inst getMaster] getWidth]
}
set sink_count 0
dict for {owner members} $sinks {
  if {$members eq {}} { error "$owner has no sinks on $net_name" }
  foreach inst $members {
    psm::set_inst_power $inst $scene [expr {$block_watts * [[$inst getMaster] getWidth] / double([dict get $sink_length $owner])}]
    incr sink_count
  }
}
puts [format "ir_spread: %s, %.2f mW of cells, %d %s at %.2f mW over %d sinks, %d feed points" \
  $net_name [expr {$cell_watts * 1000}] [dict size $sinks] $block_master [expr {$block_watts * 1000}] $sink_count [llength $feeds]]

file mkdir $out
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv

# worst drop overall, at the sinks and at the top's own cells
set worst [dict create all {0 -} sinks {0 -} cells {0 -}]
set sink_rows 0
set power [expr {[$net getSigType] eq "POWER"}]
set channel [open $out/$net_name.voltage.csv]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line ","]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { error "$out/$net_name.voltage.csv: unread line '$line'" }
  lassign $fields name terminal layer x y voltage
  if {[dict exists $sinks $name]} continue
  set drop [expr {$power ? $volts - $voltage : $voltage}]
  if {[regexp {_ir_sink_[0-9]+$} $name]} { set kind sinks; incr sink_rows } else { set kind cells }
  foreach group [list all $kind] {
    if {$drop > [lindex [dict get $worst $group] 0]} { dict set worst $group [list $drop "$name ($x, $y)"] }
  }
}
close $channel
if {$sink_rows != $sink_count} { error "$out/$net_name.voltage.csv has $sink_rows of the $sink_count sinks" }

set summary {}
foreach {group label} {all "worst" sinks "worst at a block's pins" cells "worst top cell"} {
  lassign [dict get $worst $group] drop where
  lappend summary [format "%s %s: %.3f %% (%.2f mV) at %s" $net_name $label [expr {100 * $drop / $volts}] [expr {1000 * $drop}] $where]
}
set top_pct [expr {100 * [lindex [dict get $worst all] 0] / $volts}]
set total_pct [expr {$top_pct + $block_drop_pct}]
set scaled_pct [expr {$scale * $total_pct}]
lappend summary [format "%s top %.3f %% (share %.1f) + %s %.3f %% = %.3f %%, %.3f %% at %.2f times (limit %.1f)" \
  $net_name $top_pct $top_share_pct $block_master $block_drop_pct $total_pct $scaled_pct $scale $limit_pct]
set channel [open $out/$net_name.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
if {$top_pct > $top_share_pct || $scaled_pct > $limit_pct} { puts "ir_spread: $net_name over its limit"; exit 1 }
} error]} { puts "Error: $error"; exit 1 }
