proc slack_totals {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set wns ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  if {$wns eq ""} {
    set wns 0.0
  }
  return [list [format %.3f $wns] [format %.2f $total] [llength $paths]]
}

# Setup and hold by corner, written to the log and to REPORTS_DIR/STAGE_timing.txt.
proc report_stage_timing {stage} {
  set lines [list [format "%-6s %-6s %9s %10s %9s %9s %10s %9s" \
    $stage corner setup_wns setup_tns failing hold_wns hold_tns failing]]
  foreach corner {slow fast} {
    lassign [slack_totals $corner max] setup_wns setup_tns setup_count
    lassign [slack_totals $corner min] hold_wns hold_tns hold_count
    lappend lines [format "%-6s %-6s %9s %10s %9d %9s %10s %9d" \
      $stage $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
  }
  set file [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    >> $::env(REPORTS_DIR)/${stage}_paths.txt
}
