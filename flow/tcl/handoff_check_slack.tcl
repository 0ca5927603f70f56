# Slack of one level in one mode under the committed or the hand-off SDC, for scripts/check_handoff.py (sta)

set table [open $::env(SLACK_TABLE) w]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SLACK_LIBRARIES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_LEVEL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLACK_PARASITICS)
}

# The committed SDC is read as sign-off reads it, the hand-off SDC as it stands.
if {$::env(SLACK_SOURCE) eq "committed"} {
  set ::SIGNOFF_MODE $::env(SLACK_MODE)
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)

foreach corner {slow fast} {
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total [total_negative_slack -corner $corner -$side]
    puts $table "$corner\t$side\t$worst\t[format %.4f $total]"
  }
}
puts $table end
close $table
