# siena_slice scan chains: four of equal length, west to east

proc stitch_level_chains {} {
  set groups [chain_groups [scan_flops] 4 [dbu 30.0]]
  for {set k 0} {$k < 4} {incr k} {
    set length [stitch_chain $k [lindex $groups $k] {}]
    puts "scan: chain $k has $length flops"
  }
}
