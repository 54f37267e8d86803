source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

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
set_routing_layers -signal met1-met4 -clock met3-met4
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics of the routed layout
# They come from the flow's final report. Extraction in this session would drop the router's
# patches from the wires, and the router then stops on them as non-orthogonal wires (DRT-1010).
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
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

remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [instance_state $inst]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# only new and resized cells move
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect

# Nets that gained, lost or moved a pin are routed again. Pin swaps and removed buffers change
# connections without moving a cell, so each cell's connections are compared too.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {[info exists before($name)]} {
    if {$before($name) eq $state} {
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
foreach name $antenna_nets {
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
global_route -end_incremental

# routing, then antennas until none is left or three rounds have passed
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)

# timing of the patched layout, once it is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/eco_after.spef
read_spef -corner slow $::env(REPORTS_DIR)/eco_after.spef
read_spef -corner fast $::env(REPORTS_DIR)/eco_after.spef
report_stage_timing 6_eco_after
