# siena_acq scan chains: eight, each a share of the top's flops and two slice chains

# Chains 2s and 2s+1 run through slice s, whose four chains they split, and take
# the top's flops from the matching eighth of the strip, west to east.
proc stitch_level_chains {} {
  set block [design_block]
  set groups [chain_groups [scan_flops] 8 [dbu 30.0]]
  for {set k 0} {$k < 8} {incr k} {
    set slice [$block findInst u_slice[expr { $k / 2 }]]
    set first [expr { 2 * ($k % 2) }]
    set segments [list $slice $first $slice [expr { $first + 1 }]]
    set length [stitch_chain $k [lindex $groups $k] $segments]
    puts "scan: chain $k has $length top flops and slice chains $first and [expr { $first + 1 }] of [$slice getName]"
  }
}
