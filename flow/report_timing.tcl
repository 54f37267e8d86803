define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack by path group: one group per capture clock, and the asynchronous
# (recovery) and path delay (crossing bounds) groups.
proc slack_summary {group corner delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $worst] == 0} {
    return {- -}
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [format %.3f $wns] [format %.2f $tns]]
}

puts [format "%-8s %-14s %10s %12s %10s %12s" corner group setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  foreach group [lsort [sta::path_group_names]] {
    lassign [slack_summary $group $corner max] setup_wns setup_tns
    lassign [slack_summary $group $corner min] hold_wns hold_tns
    puts [format "%-8s %-14s %10s %12s %10s %12s" $corner $group $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(PATHS)
