set platform $::env(FLOW_HOME)/platforms/asap7

proc asap7_liberty {corner vt} {
  global platform
  set files {}
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

# Vt flavours of the cell libraries in the database, the primary one first
proc asap7_flavours {} {
  set flavours {}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> tag]} {
      lappend flavours $tag
    }
  }
  return $flavours
}

proc open_stage {odb sdc} {
  global platform
  read_db $odb
  source $platform/liberty_suppressions.tcl
  # the fast RVT library has arcs that the slow one lacks (STA-1111), which are
  # reported for every cell and change no timing
  suppress_message STA 1111

  # corners
  define_corners slow fast
  foreach tag [asap7_flavours] {
    foreach file [asap7_liberty SS ${tag}VT] {
      read_liberty -corner slow $file
    }
    foreach file [asap7_liberty FF ${tag}VT] {
      read_liberty -corner fast $file
    }
  }

  read_sdc $sdc
  source $platform/setRC.tcl
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}
