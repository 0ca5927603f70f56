# Opening and saving stage databases

proc open_stage {input {corners {}}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(RESULTS_DIR)/$input
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $::env(RESULTS_DIR)/$input.odb
  }

  # The committed SDC is read at every stage, so a stage restarted after an SDC change sees it.
  uplevel #0 [list read_sdc $::env(SDC_FILE)]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/$name.sdc
}

proc design_block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr { double($dbu) / [[design_block] getDbUnitsPerMicron] }]
}

proc dbu {microns} {
  return [expr { round($microns * [[design_block] getDbUnitsPerMicron]) }]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}
