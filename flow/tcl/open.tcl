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

# Repairs in the modes that sign-off times. Slew and setup are repaired in
# func, with scan_en and scan_mode at 0. Hold is repaired with scan_en free,
# which times the func and the shift paths together, since hold does not
# depend on the period. A stage that repairs sets SIGNOFF_MODE to func before
# open_stage, so that the SDC holds both ports by case analysis.
proc repair_in_modes {setup_margin hold_margin {hold_options {}}} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
  repair_hold $hold_margin $hold_options
}

proc repair_hold {hold_margin {hold_options {}}} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_case_analysis 0 $scan_enable
}

# A repair buffer that lands over a macro, far from any row, cannot be
# legalized (DPL-0036 at global routing on the top, for wire buffers over the
# slices). Such buffers are taken out again, by name, before legalization.
proc instance_names {} {
  set names {}
  foreach inst [[design_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc remove_unplaceable_buffers {known {limit 400.0}} {
  set rows [lmap row [[design_block] getRows] { $row getBBox }]
  set limit [dbu $limit]
  set far {}
  foreach inst [[design_block] getInsts] {
    if {[dict exists $known [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach box $rows {
      set dx [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
      set dy [expr { max(0, [$box yMin] - $y, $y - [$box yMax]) }]
      set distance [expr { max($dx, $dy) }]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $limit} {
      lappend far [$inst getName]
    }
  }
  puts "repair: [llength $far] buffers over macros, more than [microns $limit] um from a row, taken out"
  if {[llength $far]} {
    remove_buffers {*}$far
  }
}

# Setup in shift is timed at the func period here, so only its hold is shown.
proc report_modes {} {
  set scan_ports [get_ports {scan_en scan_mode}]
  puts "timing in func mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set_case_analysis 1 $scan_ports
  puts "timing in shift mode (hold)"
  report_worst_slack -min
  set_case_analysis 0 $scan_ports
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
