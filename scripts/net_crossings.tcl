# Signal nets whose pins span each vertical cut line of a placed top, grouped by owner
#   openroad -exit -no_init scripts/net_crossings.tcl, with DB set to the database
#   and CUTS to the cut positions in microns

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts $::env(CUTS)

# owner of a pin: a macro group, the top-level module of a cell, or top
proc owner {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    switch -glob -- [$master getName] {
      siena_slice { return $name }
      RM_IHPSG13_1P_* { return history_bank }
      RM_IHPSG13_2P_* { return accumulator_bank }
      default { return $name }
    }
  }
  if {[regexp {^(u_[a-z]+)[/.]} $name -> module]} {
    return $module
  }
  return top
}

set totals [dict create]
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set owners {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [[[$iterm getInst] getBBox] xMin]
    }
    lappend xs $x
    lappend owners [owner [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
    lappend owners port
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr { [tcl::mathfunc::min {*}$xs] / double($dbu) }]
  set high [expr { [tcl::mathfunc::max {*}$xs] / double($dbu) }]
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      dict incr totals $cut
      dict incr groups "$cut [join [lsort -unique $owners] +]"
    }
  }
}

foreach cut $cuts {
  puts [format "cut %6.0f um: %5d nets" $cut [expr { [dict exists $totals $cut] ? [dict get $totals $cut] : 0 }]]
  set rows {}
  dict for {key count} $groups {
    if {[lindex $key 0] == $cut} {
      lappend rows [list [lindex $key 1] $count]
    }
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 5] {
    puts [format "    %5d  %s" [lindex $row 1] [lindex $row 0]]
  }
}
