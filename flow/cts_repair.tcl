source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

# supplies of the tree's buffers
global_connect

# every clock gate and leaf buffer still on a tree
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    set pin CLK
  } elseif {[regexp {_(leaf|twin)_[0-9]+$} [$inst getName]]} {
    set pin A
  } else {
    continue
  }
  if {[[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/$pin is not on a clock tree"
  }
}

# end of the core trunk
foreach iterm [input_iterms [[ord::get_db_block] findNet core_clk_root]] {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  utl::info FLW 943 [format "core trunk ends at %s, (%.1f, %.1f) um" \
    [[$iterm getInst] getName] [dbu_to_um $x] [dbu_to_um $y]]
}

# port budgets on the built tree
# The flow's SDC counts port delays from the mean clock arrival, which exists only now, and the
# flow has dropped SDC_FILE by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock slew
# A tree buffer whose loads see more than 0.5 ns of slew at the slow corner gets a copy beside it,
# which takes the loads on one side. Both halves stay at the same depth of the tree, and the input
# wire stays as short as it was.
for {set round 0} {$round < 3} {incr round} {
  set copies 0
  foreach cell [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*buf_*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    set db_net [expr {[llength $net] ? [sta::sta_to_db_net $net] : "NULL"}]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 2} {
      continue
    }
    set slew [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    if {$slew <= 0.5} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set halves [groups [lmap load $loads {sta::sta_to_db_pin $load}] [expr {([llength $loads] + 1) / 2}] [expr {1 << 40}]]
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] [$inst getName]_split$round]
    place_at $copy {*}[box_centre [$inst getBBox]] PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create [ord::get_db_block] clknet_[$inst getName]_split$round]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    move_iterms [lindex $halves 1] $copy_net
    incr copies
  }
  utl::info FLW 942 "round $round: $copies clock buffers copied for slew"
  if {!$copies} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# skew trim
# Every leaf buffer, or gate or twin without leaves, whose registers the tree reaches more than
# trim_window ahead of the latest register of the tree gets a delay cell in front, the longest one
# that does not overshoot. The delays are those of the cells at the slow corner with one leaf
# buffer as load. The walk starts at the driver's input, since the driver can be copied for slew.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.42
  sky130_fd_sc_hd__clkbuf_2 0.25
}

# a gate or twin that drives its registers without leaf buffers
proc drives_registers {cell} {
  if {![regexp {__s?dlclkp_} [get_property $cell ref_name]] && ![regexp {_twin_[0-9]+(_split[0-9]+)*$} [get_full_name $cell]]} {
    return 0
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[regexp {_leaf_[0-9]+(_split[0-9]+)*$} [get_full_name [get_cells -of_objects $load]]]} {
      return 0
    }
  }
  return 1
}

proc tree_leaves {net} {
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {_leaf_[0-9]+(_split[0-9]+)*$} [get_full_name $cell]] || [drives_registers $cell]} {
      lappend leaves $pin
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__s?dlclkp_} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set leaves [concat $leaves [tree_leaves [get_nets -of_objects $output]]]
    }
  }
  return $leaves
}

set trims 0
foreach {port trim_window} [list core_clk $::env(CORE_TRIM_WINDOW) stka_clk 0.3 stkb_clk 0.3 ring_clk 0.4] {
  set arrivals {}
  foreach pin [tree_leaves [get_nets -of_objects [get_pins ${port}_driver/A]]] {
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set arrival [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
    lappend arrivals [list $arrival $pin]
  }
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 0}]]
  foreach item $arrivals {
    lassign $item arrival pin
    set short [expr {$latest - $trim_window - $arrival}]
    foreach {cell delay} $delay_cells {
      if {$short > 0 && $delay <= $short + $trim_window / 2} {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -location [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]] \
          -buffer_name ${port}_trim_$trims -net_name clknet_${port}_trim_$trims
        incr trims
        break
      }
    }
  }
}
utl::info FLW 941 "$trims delay cells for clock skew"
estimate_parasitics -placement

# Copies of a clock gate share its enable net, whose driver then sees every copy's GATE pin.
if {$::env(TREE_REPAIR_DESIGN)} {
  repair_design_helper
}

# timing and hold
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
