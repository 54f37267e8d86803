source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] eco_lengths.tcl]

# design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# layers
# The route stage's adjustments keep room on met1 and met2 for the detailed router of a new
# layout. Here they made the channels between the SRAM rows look full, and the nets routed again
# went round the SRAMs, so this stage routes globally on the full track count.
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
set block [ord::get_db_block]

# nets that still break an antenna rule are routed afresh with the rest
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_before.log
set antenna_nets {}
set file [open $::env(REPORTS_DIR)/6_eco_antennas_before.log]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend antenna_nets $name
  }
}
close $file

set lengths_before [net_lengths]
write_net_lengths $lengths_before $::env(REPORTS_DIR)/6_eco_lengths_before.txt

# Nets that the route stage took far round their pins are routed again with the rest. Some SRAM
# dout1 nets ran 400 um along the channel and back to a register 14 um from the pin.
set detour_nets {}
dict for {name figures} $lengths_before {
  lassign $figures length span
  if {$length > 3.0 * $span && $length - $span > 100.0} {
    lappend detour_nets $name
  }
}
utl::info FLW 972 "[llength $detour_nets] nets routed at over three times their pin span"
remove_fillers

# global routes of every net
# On a routed database the global router counts every wire as a blockage, the old wires of the
# nets routed again among them, and then sends those nets round the SRAMs. The wires are detached
# while every net is routed globally, as at the route stage, and attached again once the
# incremental session is open.
set detached {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $wire detach
    lappend detached $net $wire
  }
}
global_route -congestion_iterations 30 -verbose
global_route -start_incremental
foreach {net wire} $detached {
  $wire attach $net
}

# parasitics of the routed layout, extracted per corner as sign-off does
# They are read after the global route, which drops the annotations of the nets that it routes.
# Extraction in this session would drop the router's patches from the wires, and the router then
# stops on them as non-orthogonal wires (DRT-1010).
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The port budgets count from a register whose clock arrives at the mean of its tree, and the SDC
# picks that register when it is read. It is read on the extracted parasitics, as sign-off reads
# it. Read before them, it picked another register, and the shift-mode hold of
# read_credit_port[1]_reg read +0.280 ns here against -0.292 ns at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing 6_eco_before

# master, location and nets of a cell
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    } else {
      lappend nets ""
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The antenna diodes that routing added load their nets after the last repair, so slew and
# capacitance are repaired again on the routed database, then hold.
foreach inst [$block getInsts] {
  set before([$inst getName]) [instance_state $inst]
  set orient([$inst getName]) [$inst getOrient]
}
# On release 1.0, 13 of the 17 drivers of nets over the limits after the stage were clkbuf_2
# repeaters that a round had added, each driving about 1 mm of wire that ran round the SRAMs, so
# the two weakest sizes of both buffers are kept out of every round's repairs.
# The balancing and the scan clock name their cells, and are run before this.
set weak_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}
set final_round [expr {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)}]
if {$final_round} {
  # The last round only sizes the drivers of nets over their limits on the extraction of the
  # layout that the repair rounds left, and repairs hold; see flow/eco_electrical.tcl.
  set_dont_use $weak_cells
  source [file join [file dirname [info script]] eco_electrical.tcl]
} else {
  source [file join [file dirname [info script]] eco_balance.tcl]
  source [file join [file dirname [info script]] eco_scan_clock.tcl]
  set_dont_use $weak_cells
  # Setup is repaired here by sizing alone. On the closure layout, setup repair with pin swaps left
  # the detailed router aborting in guide generation (assertion in GuideProcessor::genGuides), and
  # without them a buffer whose pin the global router could not reach (GRT-0029). The scheduler's
  # count paths run across the macro field, and u_sched.count_q[69]_reg passed the flow's repairs
  # on estimates and missed by 0.089 ns on the extracted layout with reset trees.
  # The buffers that a round adds are sized on wire estimates, and the last round's are never
  # extracted here. After two rounds at margins of 10, sign-off found 75 pins over the slew limit,
  # most of them on nets of buffers that the rounds had added (a clkbuf_1 repeater on 336 um, a
  # buf_6 on 1.3 mm with 32 antenna diodes), so the rounds repair to the flow's margins, without the
  # weakest buffers and never with the cells that the platform keeps out of the flow (set above).
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
}

# only new, resized and moved cells move
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [lrange [instance_state $inst] 0 1]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# A cell that a repair round sized and legalization moved far keeps its old master and place. On
# release 1.4's layout the first round sized _33426_ from o311ai_1 to o311ai_2, the legalizer moved
# it 9.2 um, and its 4 um input net came back from routing at 30 um. The next round's extraction
# and repairs see the kept cells as they are. The last round's sizes mend nets over their limits,
# so they stand wherever they were placed. A kept cell can push a sized neighbour far when the
# cells are legalized again, so the check is repeated until a pass keeps no cell.
set size_move_limit 5.0
set sized_cells [expr {$final_round ? {} : [$block getInsts]}]
set kept 0
while 1 {
  set previous $kept
  foreach inst $sized_cells {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      continue
    }
    lassign [lindex $before($name) 1] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [dbu_to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$moved <= $size_move_limit} {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $before($name) 0]]
    utl::info FLW 977 [format "%s kept as %s at its place: as %s it was moved %.1f um" \
      $name [$master getName] [[$inst getMaster] getName] $moved]
    $inst swapMaster $master
    $inst setOrient $orient($name)
    $inst setLocation $x0 $y0
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr kept
  }
  if {$kept == $previous} {
    break
  }
  detailed_placement
}
utl::info FLW 978 "$kept sized cells kept at their place"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect

# Nets that gained, lost or moved a pin are routed again. Pin swaps and removed buffers change
# connections without moving a cell, so each cell's connections are compared too: a cell that moved
# or changed its master has all its nets routed again, one that only changed a connection those of
# that pin. On release 1.0 the first round buffered three address nets of g_port[3]'s SRAM, all 123
# signal nets of that SRAM were routed again, and its dout1[11] net went from 27 to 132 um.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {[info exists before($name)]} {
    if {$before($name) eq $state} {
      unset before($name)
      continue
    }
    if {[lrange $before($name) 0 1] eq [lrange $state 0 1]} {
      foreach old [lindex $before($name) 2] new [lindex $state 2] {
        if {$old ne $new} {
          dict set touched $old 1
          dict set touched $new 1
        }
      }
      unset before($name)
      continue
    }
    foreach net [lindex $before($name) 2] {
      dict set touched $net 1
    }
    unset before($name)
  }
  foreach net [lindex $state 2] {
    dict set touched $net 1
  }
}
foreach name [concat $antenna_nets $detour_nets] {
  dict set touched $name 1
}
foreach name [array names before] {
  foreach net [lindex $before($name) 2] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 970 "[llength $locked] cells held, $rerouted nets routed again"

# A few routing cells can stay over capacity once the new buffers join the full channels. The
# detailed router settles them, since the nets routed again no longer hold their old tracks.
# Without -allow_congestion here and in the antenna rounds, the global router gives up on them
# (GRT-0232) or the detailed router refuses its guides (DRT-0352).
global_route -end_incremental -allow_congestion -verbose

# Detailed routing follows in flow/eco_route.tcl, in a session of its own for each attempt.
set file [open $::env(REPORTS_DIR)/6_eco_detours.txt w]
foreach name $detour_nets {
  puts $file $name
}
close $file
write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)
