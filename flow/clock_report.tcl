set corner $::env(CORNER)
set mode $::env(MODE)

# insertion and skew limits of the trees, in ns
set limits {
  core_clk {3.5 0.6}
  stka_clk {3.0 0.5}
  stkb_clk {3.0 0.5}
}

# design
foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
               {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints
# The SDC's clock-path slew limits are recorded as it sets them, since OpenSTA has no query for them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set values {}
  foreach arg $args {
    if {![string match -* $arg]} {
      lappend values $arg
    }
  }
  if {"-clock_path" in $args} {
    lassign $values limit objects
    foreach clock [get_clocks -quiet $objects] {
      set name [get_name $clock]
      if {![dict exists $clock_slew_limits $name] || $limit < [dict get $clock_slew_limits $name]} {
        dict set clock_slew_limits $name $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# CLOCK_SLEW_LIMIT can only tighten the SDC's limits
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $clock_slew_limits $name] || $::env(CLOCK_SLEW_LIMIT) < [dict get $clock_slew_limits $name]} {
      dict set clock_slew_limits $name $::env(CLOCK_SLEW_LIMIT)
    }
  }
}

# Insertion delay and skew are those of the tree as built, so the SDC's OCV derates are taken off.
unset_timing_derate

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "spef [file tail $::env(SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Walk a clock net down to its sinks. Buffers, inverters, clock gates and muxes are tree cells
# and are followed, and a mux starts a tree of its own. Every other pin reached is a sink.
proc walk {net inverted tree} {
  global tree_pins sink_pins
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    set branch $tree
    set next ""
    # antenna diodes load the tree but are no sinks
    if {[regexp {__diode_} $master]} {
      continue
    }
    if {[regexp {__(clk)?(buf|dlybuf4s[0-9]+)_} $master] && $name eq "A"} {
      set next $inverted
    } elseif {[regexp {__(clk)?(inv|invlp|bufinv)_} $master] && $name eq "A"} {
      set next [expr {!$inverted}]
    } elseif {[regexp {__s?dlclkp_} $master] && $name eq "CLK"} {
      set next $inverted
    } elseif {[regexp {__mux2i?_} $master] && $name in {A0 A1}} {
      set next [expr {[string match *mux2i_* $master] ? !$inverted : $inverted}]
      set branch [get_full_name $cell]
    }
    if {$next eq ""} {
      dict lappend sink_pins $branch [list $pin $inverted]
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict lappend tree_pins $branch $pin $output
    # dummy loads of the tree builder drive nothing
    set output_net [pin_net $output]
    if {$output_net ne "NULL"} {
      walk $output_net $next $branch
    }
  }
}

proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

proc ns {value} {
  return [format %.3f $value]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

puts "clock trees at $corner, mode $mode, parasitics $parasitics, no derates"
puts [format "%-9s %-9s %6s %6s %9s %9s %7s %9s %7s %9s %9s %7s  %s" \
  clock tree flops macros insertion earliest skew ins_limit skew_max pin_slew max_slew limit result]
set failures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set slew_limit [expr {[dict exists $clock_slew_limits $clock_name] ? [dict get $clock_slew_limits $clock_name] : ""}]
  foreach source [get_property $clock sources] {
    set tree_pins [dict create [get_full_name $source] [list $source]]
    set sink_pins {}
    walk [pin_net $source] 0 [get_full_name $source]

    dict for {tree pins} $tree_pins {
      # A tree is named after the port on its mux's functional input. In shift the scan clock
      # reaches each tree through its mux and is held to that tree's skew limit only.
      set port $tree
      set mux_input [get_pins -quiet $tree/A0]
      if {[llength $mux_input]} {
        set port [get_name [get_ports -quiet -of_objects [pin_net $mux_input]]]
      }
      set insertion_limit ""
      set skew_limit ""
      if {[dict exists $limits $clock_name]} {
        lassign [dict get $limits $clock_name] insertion_limit skew_limit
      } elseif {[dict exists $limits $port]} {
        set skew_limit [lindex [dict get $limits $port] 1]
      }
      set result ok

      # arrival of the source's rising edge at every sink
      set arrivals {}
      set pin_slew 0.0
      set sinks [expr {[dict exists $sink_pins $tree] ? [dict get $sink_pins $tree] : {}}]
      foreach sink $sinks {
        lassign $sink pin inverted
        set full_name [get_full_name $pin]
        if {![dict exists $registers $full_name]} {
          set result FAIL
          lappend failures "$clock_name reaches $full_name, which is no register clock pin"
          continue
        }
        dict unset registers $full_name
        set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
        set macro [expr {![string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]}]
        lappend arrivals [list $arrival $full_name $macro]
        lappend pins $pin
        set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
      }

      # clock-path slew at every pin of the tree and at its sinks
      set worst_slew 0.0
      set worst_pin ""
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {$slew_limit ne "" && $worst_slew > $slew_limit} {
        set result FAIL
        lappend failures "$clock_name slew [ns $worst_slew] ns at $worst_pin, over $slew_limit ns"
      }

      set macros [llength [lsearch -all -index 2 $arrivals 1]]
      set flops [expr {[llength $arrivals] - $macros}]
      set columns {- - -}
      if {[llength $arrivals]} {
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set columns [list [ns $latest] [ns $earliest] [ns $skew]]
        if {$insertion_limit ne "" && $latest > $insertion_limit} {
          set result FAIL
          lappend failures "$clock_name insertion [ns $latest] ns at $latest_pin, over $insertion_limit ns"
        }
        if {$skew_limit ne "" && $skew > $skew_limit} {
          set result FAIL
          lappend failures "$clock_name skew [ns $skew] ns in the $port tree, from $earliest_pin to $latest_pin, over $skew_limit ns"
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      puts [format "%-9s %-9s %6d %6d %9s %9s %7s %9s %7s %9s %9s %7s  %s" \
        $clock_name $port $flops $macros {*}$columns \
        [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] [expr {$skew_limit eq "" ? "-" : $skew_limit}] \
        [ns $pin_slew] [ns $worst_slew] [expr {$slew_limit eq "" ? "-" : $slew_limit}] $result]
      puts "  earliest [ns $earliest] $earliest_pin"
      puts "  latest   [ns $latest] $latest_pin"
    }
  }
}

# every register and macro clock pin must be reached by a clock of the mode
dict for {pin unused} $registers {
  lappend failures "$pin is reached by no clock in mode $mode"
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL and [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock trees at $corner, mode $mode"
