# Antenna cells at the slice boundary

# The slice abstract carries no antenna areas, so the router cannot see a long
# top-level wire that ends on a slice input, or one that a slice output drives
# into a top-level gate. A diode goes beside each such pin ahead of routing.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc place_diode {net x y} {
  global diode count
  set inst [odb::dbInst_create [design_block] $diode antenna_slice_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach slice [instances_of siena_slice] {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      place_diode $net [$box xMin] [expr {[$box yMin] - [dbu 4]}]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $slice && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "antenna: $count diodes at the slice pins"
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
