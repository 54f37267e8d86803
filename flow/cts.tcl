source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] level_tree.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]
set strong_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set fast_buffer [$db findMaster sky130_fd_sc_hd__buf_16]
set gate_twin [$db findMaster sky130_fd_sc_hd__clkbuf_4]

# leaf and unit limits
# A leaf buffer drives at most 20 registers within 150 um, which keeps the clock-pin slew near
# 120 ps at the typical corner. A clock gate, or the twin of one, drives at most four leaf buffers.
set leaf_sinks 20
set leaf_span [um 150]
set unit_leaves 4
set unit_span [um 200]

# trees by levels
# The core and stack trees are built by level_tree.tcl above their gates and twins, which drive
# their registers directly. The settings are in backend.mk.
set level_ports $::env(CLOCK_LEVEL_PORTS)
set tree_levels $::env(TREE_LEVELS)
set gate_sinks $::env(TREE_GATE_SINKS)
set gate_span [um $::env(TREE_GATE_SPAN)]
set ::tree_master $fast_buffer
set ::pad_master [$db findMaster $::env(TREE_PAD_CELL)]
set ::top_cap $::env(TREE_TOP_CAP)
set ::trunk_segment $::env(TREE_TRUNK_SEGMENT)
set ::repeaters 0

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trees
# Each clock mux sits at its pin with a driver beside it. On a tree by levels the driver feeds
# the trunk, and on the ring tree the root that the tree builder puts at the centre of its sinks.
set tree_nets [list [[$block findBTerm scan_clk] getNet]]
set pinned {}
foreach port {core_clk stka_clk stkb_clk ring_clk} {
  set mux [clock_mux $port]
  place_at $mux {*}[box_centre [[$block findBTerm $port] getBBox]] PLACED
  lassign [box_centre [$mux getBBox]] mux_x mux_y
  set inward [expr {$mux_x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  set mux_net [[$mux findITerm X] getNet]
  set sinks [input_iterms $mux_net]

  set driver [odb::dbInst_create $block $fast_buffer ${port}_driver]
  place_at $driver [expr {$mux_x + $inward * [um 10]}] $mux_y PLACED
  lappend pinned $mux $driver
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  [$driver findITerm A] connect $mux_net
  [$driver findITerm X] connect $root_net
  set by_levels [expr {$port in $level_ports}]
  if {!$by_levels} {
    lappend tree_nets $root_net
  }

  # Every sink of the tree is a clock gate or its twin, a clkbuf_4. On a tree by levels each drives
  # its registers, and on the ring tree up to four leaf buffers. Gate and twin then have nearly the
  # same delay, so that gated and free registers sit at the same depth. A gate with more registers
  # or leaves than one group holds is copied, each copy on the same enables.
  set free {}
  set gates 0
  set copies 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $root_net
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend free $iterm
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$by_levels} {
      set units [groups [input_iterms $gated_net] $gate_sinks $gate_span]
    } else {
      set leaves {}
      foreach group [groups [input_iterms $gated_net] $leaf_sinks $leaf_span] {
        set leaf [buffer_sinks $strong_buffer $gated_net $group [$inst getName]_leaf_[llength $leaves]]
        lappend leaves [$leaf findITerm A]
      }
      set units [groups $leaves $unit_leaves $unit_span]
    }
    if {[llength $units]} {
      place_at $inst {*}[centre_of [lindex $units 0]] PLACED
    }
    set copy 0
    foreach group [lrange $units 1 end] {
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_[incr copy]]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $root_net
      set clone_net [odb::dbNet_create $block clknet_[$clone getName]]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      move_iterms $group $clone_net
      place_at $clone {*}[centre_of $group] PLACED
    }
    incr gates
    incr copies $copy
  }
  set twins 0
  if {$by_levels} {
    foreach group [groups $free $gate_sinks $gate_span] {
      buffer_sinks $gate_twin $root_net $group ${port}_twin_[incr twins]
    }
  } else {
    set leaves {}
    foreach group [groups $free $leaf_sinks $leaf_span] {
      set leaf [buffer_sinks $strong_buffer $root_net $group ${port}_leaf_[llength $leaves]]
      lappend leaves [$leaf findITerm A]
    }
    foreach group [groups $leaves $unit_leaves $unit_span] {
      buffer_sinks $gate_twin $root_net $group ${port}_twin_[incr twins]
    }
  }
  utl::info FLW 931 "$port: $gates clock gates, $copies copies and $twins twins on [$root_net getName]"
}

# The builder merges sinks that share a location and leaves one of them unconnected, so the
# new cells are legalized first.
detailed_placement

foreach port $level_ports {
  level_tree [$block findNet ${port}_root] [$block findInst ${port}_driver] $tree_levels $port
}
if {[llength $level_ports]} {
  detailed_placement
}

# Muxes and drivers are fixed once legal, or the builder moves them to the centre of their trees.
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}

# The upper tree uses buf_16, which is 50 ps a level faster than clkbuf_16 at the slow corner.
# The builder splits -clk_nets at spaces, and a Tcl list would brace the escaped names.
# Clusters of up to 20 sinks within 150 um, against the builder's 50 um, give a buf_16 leaf about
# 0.13 pF. They did not shorten the core tree, which the builder still splits in two per level.
set ::env(CTS_ARGS) [list -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -apply_ndr none -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 150 \
  -buf_list sky130_fd_sc_hd__buf_16 -root_buf sky130_fd_sc_hd__buf_16]
