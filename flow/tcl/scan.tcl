# Scan flops and chains

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The reset synchronizer's flops stay plain and off the chains, because a shifted
# pattern through them would clear every chain.
proc scan_excluded {inst} {
  return [string match "*u_reset_sync*" [$inst getName]]
}

# Swap every flop for its scan twin in place, keeping its name and nets.
# OpenROAD's scan_replace is not used because it can't leave the
# synchronizers out. This must run before the power grid is built.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [design_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master] || [scan_excluded $inst]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
  }
  return $replaced
}

proc scan_flops {} {
  set twins [dict values $::scan_twins]
  set flops {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && ![scan_excluded $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Split the flops into west-to-east groups of equal size and order each group
# in a snake over bands of rows, so that every chain stays local.
proc chain_groups {flops count band} {
  set by_x {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend by_x [list $x $y $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set groups {}
  set total [llength $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr { $k * $total / $count }]
    set last [expr { ($k + 1) * $total / $count - 1 }]
    set snake {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry x y flop
      set row [expr { $y / $band }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend snake [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $snake]] {
      lappend ordered [lindex $entry 2]
    }
    lappend groups $ordered
  }
  return $groups
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [design_block] $name]
    $iterm connect $net
  }
  return $net
}

# A scan output port leaves RTL tied low: drop its tie cell once the port has moved.
proc release_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match "*tie*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Chain k runs from port scan_in[k] through its flops, then through the chains
# of hardened blocks listed in segments ({instance chain} pairs), to scan_out[k].
proc stitch_chain {k flops segments} {
  set block [design_block]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q] "scan_chain${k}_$index"]
    incr index
  }
  foreach {inst chain} $segments {
    set scan_input [$inst findITerm "scan_in\[$chain\]"]
    set old [$scan_input getNet]
    $scan_input disconnect
    if {$old ne "NULL"} {
      release_tie $old
    }
    $scan_input connect $previous
    set scan_output [$inst findITerm "scan_out\[$chain\]"]
    set old [$scan_output getNet]
    $scan_output disconnect
    if {$old ne "NULL"} {
      release_tie $old
    }
    set previous [output_net $scan_output "scan_chain${k}_[$inst getName]_$chain"]
  }
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  release_tie $old
  return [expr { [llength $flops] }]
}

# One line a chain element, port to port, for the shift simulation and the checks.
proc write_chain_report {file} {
  set block [design_block]
  set report [open $file w]
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> k]} {
      continue
    }
    set net [[$block findBTerm $port] getNet]
    set length 0
    puts $report "chain $k"
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match "scan_in*" $pin]} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        break
      }
      set inst [$next getInst]
      set pin [[$next getMTerm] getName]
      if {$pin eq "SCD"} {
        puts $report "  [$inst getName]"
        incr length
        set net [[$inst findITerm Q] getNet]
      } else {
        regexp {\[(\d+)\]} $pin -> chain
        puts $report "  [$inst getName] chain $chain"
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    set ends [lmap bterm [$net getBTerms] { $bterm getName }]
    puts $report "  end [join $ends] after $length flops"
  }
  close $report
}
