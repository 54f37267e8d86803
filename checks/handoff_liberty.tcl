set design chafer_nbr
set tolerance [dict create input $::env(INPUT_TOLERANCE) output $::env(OUTPUT_TOLERANCE)]
set faults 0
set label [file rootname [file tail $::env(LIB)]]

proc fault {text} {
  global faults
  incr faults
  puts "FAIL $text"
}

proc verdict {} {
  global faults label
  if {$faults} {
    puts "LIBERTY FAIL $label, $faults faults"
    exit 1
  }
  puts "LIBERTY PASS $label"
  exit 0
}

# flat figures of the block
set flat_pins {}
set timing {}
set file [open $::env(PORTS)]
foreach line [split [read $file] "\n"] {
  switch [lindex $line 0] {
    parasitics {
      lassign $line - count names
      if {$count > 0} {
        fault "$count loaded drivers have no parasitics in the flat run, among them $names"
      }
    }
    outline {
      set outline [lindex $line 1]
    }
    pin {
      lassign $line - name direction
      if {$name ni {VDD VSS}} {
        dict set flat_pins $name $direction
      }
    }
    timing {
      lappend timing [lrange $line 1 end]
    }
  }
}
close $file
if {![dict size $flat_pins] || ![llength $timing]} {
  fault "$::env(PORTS) holds no flat timing"
  verdict
}

# model
if {[catch {read_liberty $::env(LIB)} message]} {
  fault "OpenSTA cannot read the model: $message"
  verdict
}
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
  fault "the model has no cell $design"
  verdict
}
set file [open $::env(LIB)]
set text [read $file]
close $file
foreach {supply type} {VDD primary_power VSS primary_ground} {
  if {![regexp "pg_pin\\(\"$supply\"\\) \{\[^\}\]*pg_type : $type;" $text]} {
    fault "the model has no $type pin $supply"
  }
}
set area [get_property $cell area]
if {abs($area - $outline) > 1.0} {
  fault "the model's area is $area um2, the outline's $outline um2"
}

# The model's ports against the database's, and a top that holds the model.
set names {}
set declarations {}
set connections {}
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set direction [get_property $port direction]
  set range ""
  if {[$port has_members]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    set range "\[$first:$last\] "
  } else {
    set bits [list $name]
  }
  foreach bit $bits {
    dict set model_pins $bit $direction
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
dict for {name direction} $flat_pins {
  if {![dict exists $model_pins $name]} {
    fault "port $name is missing from the model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fault "port $name is [dict get $model_pins $name] in the model, $direction in the database"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $flat_pins $name]} {
    fault "port $name of the model is not in the database"
  }
}

set top $::env(WORK)/${label}_top.v
set file [open $top w]
puts $file "module ${design}_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_top

# The same clocks, uncertainty and loads as the flat run, read from its SDC.
set file [open $::env(SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load) } $line]} {
    eval $line
  }
}
close $file
set_propagated_clock [all_clocks]

# Input budgets arrive at the flat run's resolved times, so that the slack at
# each port is comparable. Outputs are compared by their arrival.
foreach entry $timing {
  lassign $entry name side clock arrival
  if {[dict get $flat_pins $name] eq "input"} {
    set_input_delay -clock $clock -$side -add_delay $arrival [get_ports $name]
  } else {
    set_output_delay -clock $clock -$side -add_delay 0.0 [get_ports $name]
  }
}

# port timing of the model
# A check is optimistic where the model allows a later input or gives an
# earlier output than the flat block for setup, and the reverse for hold.
set compared 0
set through_sram 0
set worst {}
foreach entry $timing {
  lassign $entry name side clock arrival flat signed_off through
  incr through_sram $through
  set input [expr {[dict get $flat_pins $name] eq "input"}]
  if {$input} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1]
  }
  set path_end ""
  foreach end $ends {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
    if {[get_name [$end target_clk]] ne $clock} continue
    if {$path_end eq "" || [$end slack] < [$path_end slack]} {
      set path_end $end
    }
  }
  if {$path_end eq ""} {
    fault "$name $side: no arc against $clock in the model"
    continue
  }
  if {$input && $side eq "max"} {
    set model [expr {([[[$path_end path] start_path] arrival] + [$path_end slack]) * 1e9}]
  } elseif {$input} {
    set model [expr {([[[$path_end path] start_path] arrival] - [$path_end slack]) * 1e9}]
  } else {
    set model [expr {[$path_end data_arrival_time] * 1e9}]
  }
  incr compared
  set direction [dict get $flat_pins $name]
  set sign [expr {($input && $side eq "max") || (!$input && $side eq "min") ? 1 : -1}]
  set optimism [expr {$sign * ($model - $flat)}]
  if {abs($optimism) > [dict get $tolerance $direction]} {
    fault [format "%s %s against %s: %.3f ns in the model, %.3f ns flat, %+.3f ns optimistic (tolerance %.3f ns)" \
      $name $side $clock $model $flat $optimism [dict get $tolerance $direction]]
  }

  # the same against the derated flat timing, as signed off
  set group "${direction}s $side"
  set ocv [expr {$signed_off eq "-" ? $optimism : $sign * ($model - $signed_off)}]
  foreach {key value} [list low $optimism high $optimism signed_off $ocv] {
    if {![dict exists $worst $group $key] ||
        ($key eq "low" ? $value < [lindex [dict get $worst $group $key] 0] : $value > [lindex [dict get $worst $group $key] 0])} {
      dict set worst $group $key [list $value $name]
    }
  }
}

set ports [llength [lsort -unique [lmap entry $timing {lindex $entry 0}]]]
puts "$label: $compared checks at $ports ports compared, [expr {[dict size $flat_pins] - $ports}] ports have no clocked check in this mode"
dict for {group values} $worst {
  lassign [dict get $values low] low low_port
  lassign [dict get $values high] high high_port
  lassign [dict get $values signed_off] signed_off signed_off_port
  puts [format "%s: %-11s optimism %+.3f (%s) to %+.3f ns (%s) against flat without derates, at most %+.3f ns (%s) against signed-off flat" \
    $label $group $low $low_port $high $high_port $signed_off $signed_off_port]
}
puts "$label: $through_sram port paths pass through an SRAM"
verdict
