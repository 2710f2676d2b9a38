source flow/common/session.tcl
source flow/tile/settings.tcl
open_stage $build/2_2_pins.odb $sdc

# scan flops
# Every DFFHQN becomes the SDFH of the same drive and name, with SE on scan_en.
# Until the chains are stitched, SI is tied to the flop's own QN, which keeps
# the scan path as short as a chain link and adds no load to the data path.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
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
puts "scan flops: $swapped swapped"

# every flop of the tile has its scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

write_stage $build/2_3_scan.odb
