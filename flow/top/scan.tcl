source flow/common/session.tcl
source flow/top/settings.tcl
open_top $build/2_3_pins.odb

# scan flops
# Every DFFHQN becomes the SDFH of the same drive and name, with SE on scan_en,
# except the synchronizers' flops, which stay off the chains. Until the top's
# own chains are stitched, SI is tied to the flop's own QN.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_sync.* $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer flops kept"

# every other flop is on a chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![string match *_sync.* $name]} {
    error "$name ([$master getName]) has no scan twin"
  }
}

write_stage $build/2_4_scan.odb
