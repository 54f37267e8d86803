source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lengths.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}

# pins without an access point
# Detailed routing on the routed closure layout stopped on u_sched.credits_q[76]_reg/RESET_B
# (DRT-1231) with no cell or net changed. Its net routed afresh routed clean. A second
# detailed_route in the session that stopped began with over 50,000 violations, so the stage
# lists such pins, ends, and the next attempt routes their nets anew from the unrouted input.
set access_file $::env(REPORTS_DIR)/6_eco_access_pins.txt
set access_pins {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_pins [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
global_route -start_incremental
foreach pin $access_pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "DRT-1231 names $pin, which is not in the database"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 974 "[$net getName] routed anew for the access of $pin"
}
global_route -end_incremental -allow_congestion

proc route_detailed {} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1} message]} {
    return
  }
  flush stdout
  after 2000
  set pins {}
  set file [open $::env(LOG_FILE)]
  while {[gets $file line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  set new {}
  foreach pin [lsort -unique $pins] {
    if {$pin ni $::access_pins} {
      lappend new $pin
    }
  }
  if {![llength $new]} {
    error $message
  }
  set file [open $::access_file a]
  puts $file [join $new "\n"]
  close $file
  utl::warn FLW 976 "no access point for [join $new {, }], routing again"
  exit 3
}

# routing, then antennas until none is left or three rounds have passed
route_detailed
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  route_detailed
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# No net may be much longer than before. Grown nets get one more round, alone, and what is left
# is written for the length check of make signoff.
set lengths_before [read_net_lengths $::env(REPORTS_DIR)/6_eco_lengths_before.txt]
set grown [check_net_lengths $lengths_before 2.0 25.0]
if {[llength $grown]} {
  set detached {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $wire detach
      lappend detached $net $wire
    }
  }
  global_route -congestion_iterations 30
  global_route -start_incremental
  foreach {net wire} $detached {
    $wire attach $net
  }
  foreach row $grown {
    set net [$block findNet [lindex $row 0]]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion -verbose
  route_detailed
  set grown [check_net_lengths $lengths_before 2.0 25.0]
}
set file [open $::env(REPORTS_DIR)/6_eco_detours.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    lassign [dict get $lengths_before $name] length span
    puts [format "detour: %s %.1f um before, %.1f um now, pins %.1f um" $name $length [wire_length $net] $span]
  }
}
close $file
set file [open $::env(REPORTS_DIR)/6_eco_grown.txt w]
foreach row $grown {
  puts $file $row
}
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)

if {[llength $grown]} {
  utl::warn FLW 971 "[llength $grown] nets routed again at over twice their length"
}
