# Names the cell under each marked gate of scripts/antenna_gds.py: reads
# WHERE_ODB and the points of WHERE_POINTS (x y in microns, one a line) and
# writes, one line a point, the instance that holds it and the nets on its
# input pins (a macro's inner gate gives the macro's name alone).

read_db $::env(WHERE_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set in [open $::env(WHERE_POINTS)]
set out [open $::env(WHERE_OUT) w]
set points {}
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend points $line
  }
}
close $in
set insts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  lappend insts $inst
}
foreach point $points {
  lassign $point x y
  set px [expr { round($x * $unit) }]
  set py [expr { round($y * $unit) }]
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found "[$inst getName] ([$master getName], inside)"
      } else {
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
              && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
          }
        }
        lappend found "[$inst getName] ([$master getName]) [join $nets { }]"
      }
    }
  }
  puts $out "$x $y | [expr { $found eq {} ? {no cell} : [join $found {; }] }]"
}
close $out
