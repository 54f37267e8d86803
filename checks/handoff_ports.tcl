set sram sky130_sram_2kbyte_1rw1r_32x512_8

# flat block, as the timing model was written
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set out [open $::env(OUT) w]

# Every driver that has a load must have parasitics. Drivers that reach
# nothing (dummy clock loads, unused SRAM outputs, tie cells) are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts $out [list parasitics [llength $unannotated] [lrange $unannotated 0 4]]

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $out [list outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
foreach port [get_ports *] {
  puts $out [list pin [get_full_name $port] [get_property $port direction]]
}

# {port side} -> {clock arrival time through_sram} of the worst clocked path
# at each port. For an input the time is the latest arrival that meets setup,
# or the earliest that meets hold. For an output it is the arrival.
proc port_timing {} {
  global sram
  set found {}

  # The design is timed in full first. A search from one port on a graph
  # that has never been timed did not end within 20 minutes in shift.
  sta::redirect_string_begin
  report_checks -path_delay min_max
  sta::redirect_string_end
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    # Searches from a clock pin that is no clock in this mode, or from a pin
    # held by case analysis, did not end. Neither has an arc in the model.
    if {$name in $::env(CLOCK_PORTS)} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set input [expr {[get_property $port direction] eq "input"}]
    # Setup and hold come from one search, which is long for the test and
    # reset pins in shift since they reach every flop.
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    }
    foreach side {max min} {
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay] || [$end target_clk] eq "NULL"} continue
        if {[$end min_max] ne $side} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} continue
      set path [$worst path]
      set through 0
      foreach pin [$path pins] {
        set instance [$pin instance]
        if {$instance ne "NULL" && [get_name [$instance cell]] eq $sram} {
          set through 1
        }
      }
      set arrival [expr {[[$path start_path] arrival] * 1e9}]
      if {$input && $side eq "max"} {
        set time [expr {$arrival + [$worst slack] * 1e9}]
      } elseif {$input} {
        set time [expr {$arrival - [$worst slack] * 1e9}]
      } else {
        set time [expr {[$worst data_arrival_time] * 1e9}]
      }
      dict set found [list $name $side] [list [get_name [$worst target_clk]] $arrival $time $through]
    }
  }
  return $found
}

# write_timing_model leaves the SDC's derates out, so the ports are timed
# both as signed off and without derates.
set derated [port_timing]
unset_timing_derate
set nominal [port_timing]

dict for {key values} $nominal {
  lassign $key name side
  lassign $values clock arrival time through
  set signed_off -
  if {[dict exists $derated $key]} {
    set signed_off [format %.4f [lindex [dict get $derated $key] 2]]
  }
  puts $out [list timing $name $side $clock [format %.4f $arrival] [format %.4f $time] $signed_off $through]
}
close $out
