source [file join [file dirname [info script]] stage_timing.tcl]

# antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_stage_timing 5_grt
