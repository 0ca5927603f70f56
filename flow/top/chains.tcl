# siena_acq scan chains: eight, each two slice chains and a share of the top's flops

# The RTL runs port scan_in[k] through chains 2(k mod 2) and 2(k mod 2)+1 of
# slice k/2. The top's flops from the matching eighth of the strip, west to
# east, are joined behind the second slice chain, up to port scan_out[k].
proc stitch_level_chains {} {
  set block [design_block]
  set groups [chain_groups [scan_flops] 8 [dbu 30.0]]
  for {set k 0} {$k < 8} {incr k} {
    set slice [$block findInst u_slice[expr { $k / 2 }]]
    set first [expr { 2 * ($k % 2) }]
    set second [expr { $first + 1 }]

    # slice chains as the RTL joins them
    set entry [[$slice findITerm "scan_in\[$first\]"] getNet]
    set link [[$slice findITerm "scan_in\[$second\]"] getNet]
    if {$entry ne [[$block findBTerm "scan_in\[$k\]"] getNet] || $link eq "NULL" ||
        $link ne [[$slice findITerm "scan_out\[$first\]"] getNet]} {
      error "scan: chain $k does not enter [$slice getName] as the RTL should"
    }

    set previous [output_net [$slice findITerm "scan_out\[$second\]"] "scan_chain${k}_[$slice getName]_$second"]
    set index 0
    foreach flop [lindex $groups $k] {
      [$flop findITerm SCD] connect $previous
      set previous [output_net [$flop findITerm Q] "scan_chain${k}_$index"]
      incr index
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    release_tie $old
    puts "scan: chain $k has slice chains $first and $second of [$slice getName] and $index top flops"
  }
}
