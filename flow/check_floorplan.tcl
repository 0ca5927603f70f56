# Floorplan and scan check of a placed level against the specification's targets

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
source flow/tcl/floorplan_util.tcl
source flow/tcl/scan.tcl
open_stage $::env(CHECK_STAGE)

set block [design_block]
set legalized [expr { $::env(CHECK_STAGE) ni {3_1_place_first 3_2_place_chains 3_3_place_gp} }]
set level [expr { $::env(DESIGN_NAME) eq "siena_acq" ? "top" : "slice" }]
set failures {}
set checked 0

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc limit_value {key} {
  set limits [open signoff/$::env(DESIGN_NAME).limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "no $key in signoff/$::env(DESIGN_NAME).limits.toml"
  }
  return $value
}

proc signal_pins_side {inst} {
  set bounds [$inst getBBox]
  set lowest 1e12
  set highest -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set lowest [expr { min($lowest, [$pin yMin]) }]
    set highest [expr { max($highest, [$pin yMax]) }]
  }
  if {$lowest - [$bounds yMin] < [$bounds yMax] - $highest} {
    return south
  }
  return north
}

proc pin_side {bterm} {
  set die [[design_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Rows and, once legalized, cells inside a keep-out box. A global placement
# still lets cells overlap blocked areas, so only its rows are judged.
proc cells_within {box} {
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set found {}
  foreach row [[design_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] > $x0 && [$bounds xMin] < $x1 && [$bounds yMax] > $y0 && [$bounds yMin] < $y1} {
      lappend found "row [$row getName]"
    }
  }
  if {!$::legalized} {
    return $found
  }
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# flow settings
# The specification's starting utilization and layers, held against config.mk and the locked limits.
set targets [dict create slice 52 top 50]
set target [dict get $targets $level]
expect {$::env(CORE_UTILIZATION_TARGET) == $target} \
  "CORE_UTILIZATION_TARGET is $::env(CORE_UTILIZATION_TARGET), the specification's is $target"
set top_layer [limit_value top_layer]
set supply_layer [limit_value top_supply_layer]
expect {$::env(MAX_ROUTING_LAYER) eq $top_layer} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
set tech [[ord::get_db] getTech]
expect {[$block getMaxRoutingLayer] == [[$tech findLayer $top_layer] getRoutingLevel]} \
  "the database routes signals above $top_layer"

# utilization
# Standard-cell area over the rows left after macros, blocks, halos and keep-outs.
set rows 0.0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set rows [expr { $rows + [microns [$bounds dx]] * [microns [$bounds dy]] }]
}
set sized [odb::dbDoubleProperty_find $block floorplan_cell_area]
expect {$sized ne "NULL"} "the database has no floorplan cell area"
set starting [expr { $sized eq "NULL" ? 0 : 100.0 * [$sized getValue] / $rows }]
set placed [expr { 100.0 * [std_cell_area] / $rows }]
expect {abs($starting - $target) <= 1.5} [format "starting utilization %.1f%%, target %d%%" $starting $target]
expect {$placed <= $target + 15} [format "placed utilization %.1f%% is more than 15 points over %d%%" $placed $target]

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
  [expr { double([$die dx]) / [$die dy] }] [microns [$core dx]] [microns [$core dy]]]
puts [format "utilization: starting %.1f%%, placed %.1f%% of %.0f um2 of rows" $starting $placed $rows]

# supply pins
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  expect {$bterm ne "NULL"} "no $supply pin"
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        expect {[[$box getTechLayer] getName] eq $supply_layer} "$supply pin on [[$box getTechLayer] getName], not $supply_layer"
      }
    }
  }
}

# SRAM keep-outs and orientation
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
if {$level eq "slice"} {
  set sram [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
  set halo $::env(SRAM_HALO)
  set inside [cells_within [grow_box [instance_box $sram] $halo $halo $halo $halo]]
  expect {[llength $inside] == 0} "[llength $inside] rows or cells within the SRAM's halo, such as [lindex $inside 0]"
  expect {[signal_pins_side $sram] eq "south"} "the SRAM's pins face [signal_pins_side $sram], not the logic to the south"
  expect {abs([lindex [instance_box $sram] 3] - $core_y1) < 0.01} "the SRAM is not against the north core edge"
} else {
  foreach bank [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist] {
    lassign [instance_box $bank] x0 y0 x1 y1
    expect {[signal_pins_side $bank] eq "north"} "history bank [$bank getName] has its pins to the [signal_pins_side $bank]"
    expect {abs($y0 - $core_y0) < 0.01} "history bank [$bank getName] is not in the south row"
    set inside [cells_within [list [expr { $x0 - $history_halo_side }] $y0 [expr { $x1 + $history_halo_side }] $y1]]
    expect {[llength $inside] == 0} "[llength $inside] rows or cells beside history bank [$bank getName]"
  }
  set accum [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  foreach bank $accum faces {south north south north south south north south north south} {
    expect {[signal_pins_side $bank] eq $faces} "accumulator bank [$bank getName] has its pins to the [signal_pins_side $bank], not $faces"
    set inside [cells_within [accum_keepout [instance_box $bank] [$bank getOrient]]]
    expect {[llength $inside] == 0} "[llength $inside] rows or cells within the halo of [$bank getName]"
  }

  # centre column between the slice pairs, slices in the north row
  set slices [instances_of siena_slice]
  set column_x0 [lindex [instance_box [lindex $accum 0]] 0]
  set column_x1 [lindex [instance_box [lindex $accum 9]] 2]
  expect {[lindex [instance_box [lindex $slices 1]] 2] <= $column_x0 - $accum_halo + 0.5} "slice 1 reaches into the centre column"
  expect {[lindex [instance_box [lindex $slices 2]] 0] >= $column_x1 + $accum_halo - 0.5} "slice 2 reaches into the centre column"
  foreach slice $slices orient {R0 R0 MY MY} {
    expect {[$slice getOrient] eq $orient} "[$slice getName] is [$slice getOrient], not $orient"
    expect {abs([lindex [instance_box $slice] 3] - $core_y1) < 0.01} "[$slice getName] is not in the north row"
  }
  foreach {west east} {0 1 2 3} {
    set channel [expr { [lindex [instance_box [lindex $slices $east]] 0] - [lindex [instance_box [lindex $slices $west]] 2] }]
    expect {$channel >= 0 && $channel <= 25.0} [format "channel between slices %d and %d is %.2f um" $west $east $channel]
  }

  # ADC: south edge at mid-length, keep-out, obstruction on every layer, no grid over it
  set adc [lindex [instances_of rx_adc] 0]
  lassign [instance_box $adc] x0 y0 x1 y1
  set middle [expr { ([microns [$die xMin]] + [microns [$die xMax]]) / 2 }]
  expect {abs($y0 - $core_y0) < 0.01} "the ADC is not against the south edge"
  expect {abs(($x0 + $x1) / 2 - $middle) < 5.0} "the ADC is not at mid-length"
  set inside [cells_within [list [expr { $x0 - $adc_keepout }] $y0 [expr { $x1 + $adc_keepout }] [expr { $y1 + $adc_keepout }]]]
  expect {[llength $inside] == 0} "[llength $inside] rows or cells within the ADC's keep-out, such as [lindex $inside 0]"
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $x0 + 0.01 && [microns [$box xMax]] >= $x1 - 0.01 && [microns [$box yMax]] >= $y1 - 1.01} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      expect {[$layer getName] in $obstructed} "no routing obstruction over the ADC on [$layer getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$net getName] in {VDDA VSSA}} {
          continue
        }
        if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1} {
          lappend failures "[$net getName] grid over the ADC"
        }
      }
    }
  }
}

# pin sides
set centre [expr { ([microns [$die xMin]] + [microns [$die xMax]]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend failures "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  if {$name in {VDD VSS}} {
    continue
  }
  if {$level eq "slice"} {
    expect {$side eq "south"} "pin $name on the $side edge"
  } elseif {[string match "adc_*" $name] || $name in {VDDA VSSA}} {
    expect {$side eq "south"} "pin $name on the $side edge"
  } else {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    expect {$side eq "north" && abs($x - $centre) <= 150.0} [format "pin %s is %s, %.0f um from the centre" $name $side [expr { $x - $centre }]]
  }
}

# scan flops
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master] && ![scan_excluded $inst]} {
    lappend plain [$inst getName]
  }
  if {$master in [dict values $scan_twins] && [scan_excluded $inst]} {
    lappend failures "synchronizer flop [$inst getName] is a scan flop"
  }
}
expect {[llength $plain] == 0} "[llength $plain] flops not replaced, such as [lindex $plain 0]"
set flops [scan_flops]

# scan chains
# Each chain is followed from its scan_in port through SCD pins, repair buffers
# and blocks' chains to a scan_out port.
proc follow {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || [string match "scan_in*" $pin]} {
      return $iterm
    }
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [follow [$output getNet]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set port [reaches_port [$output getNet]]
          if {$port ne ""} {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set chain_count [expr { $level eq "top" ? 8 : 4 }]
set stitched [expr { [string index $::env(CHECK_STAGE) 0] >= 3 }]
set lengths {}
set on_chains 0
for {set k 0} {$k < $chain_count && $stitched} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  expect {$port ne "NULL"} "no scan_in\[$k\]"
  if {$port eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set length 0
  set blocks 0
  while {1} {
    set next [follow $net]
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
    if {$pin eq "SCD"} {
      incr length
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {\[(\d+)\]} $pin -> chain
      incr blocks
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  set end [reaches_port $net]
  expect {$end eq "scan_out\[$k\]"} "chain $k ends at '$end', not scan_out\[$k\]"
  if {$level eq "top"} {
    expect {$blocks == 2} "chain $k passes $blocks slice chains, not 2"
  }
  lappend lengths $length
  incr on_chains $length
}
if {$stitched} {
  expect {$on_chains == [llength $flops]} "[llength $flops] scan flops, but $on_chains on chains"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest <= 1.1 * $shortest} "chains of $shortest to $longest flops are not within 10%"
  puts "scan: [llength $flops] flops, chains of [join $lengths {, }]"
}

puts "check_floorplan: $checked checks, [llength $failures] failed"
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "floorplan check failed"
}
puts "check_floorplan: PASS"
