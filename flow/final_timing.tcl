source [file join [file dirname [info script]] stage_timing.tcl]

report_stage_timing 6_final
