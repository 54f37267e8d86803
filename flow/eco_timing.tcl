source [file join [file dirname [info script]] stage_timing.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The SDC picks each port budget's reference register from the clock arrivals, so it is read
# once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing $::env(STAGE)

# pins over their slew, capacitance and fanout limits
foreach corner {slow fast} {
  set path $::env(REPORTS_DIR)/$::env(STAGE)_${corner}_limits.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $path
  set counts [dict create slew {} capacitance {} fanout {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
      continue
    }
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set counts $check [lsort -unique [concat [dict get $counts $check] [list $pin]]]
    }
  }
  close $file
  puts [format "%-6s %-6s slew %d capacitance %d fanout %d pins over" $::env(STAGE) $corner \
    [llength [dict get $counts slew]] [llength [dict get $counts capacitance]] \
    [llength [dict get $counts fanout]]]
}
