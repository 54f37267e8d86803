source [file join [file dirname [info script]] setup.tcl]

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

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 930 "$port drives no clock mux"
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snap a point into the core on the site grid and a row, and place the cell there.
proc place_at {inst x y status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
  }
  return [list $x $y]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] iterm_x iterm_y
    incr x $iterm_x
    incr y $iterm_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Split pins at the median of their longer side until each group is small and compact.
proc groups {iterms size span} {
  if {![llength $iterms]} {
    return {}
  }
  set points [lmap iterm $iterms {list {*}[iterm_point $iterm] $iterm}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [groups [lrange $sorted $half end] $size $span]]
}

# Put a buffer at the centre of some pins and move them onto its own net.
proc buffer_sinks {master driver_net iterms name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  place_at $buffer {*}[centre_of $iterms] PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  move_iterms $iterms $net
  return $buffer
}

# trees
# Each clock mux sits at its pin with a driver beside it. On the core clock that driver
# feeds the trunk, a single wire along the channel to the root that the tree builder puts
# at the centre of the core sinks.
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
  lappend tree_nets $root_net

  # Every sink of the tree is a clock gate or its twin, a clkbuf_4, and each drives up to four
  # leaf buffers. Gate and twin then have nearly the same delay, so that gated and free registers
  # sit at the same depth. A gate with more leaves is copied, each copy on the same enables.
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
    set leaves {}
    foreach group [groups [input_iterms $gated_net] $leaf_sinks $leaf_span] {
      set leaf [buffer_sinks $strong_buffer $gated_net $group [$inst getName]_leaf_[llength $leaves]]
      lappend leaves [$leaf findITerm A]
    }
    set units [groups $leaves $unit_leaves $unit_span]
    place_at $inst {*}[centre_of [lindex $units 0]] PLACED
    set copy 0
    foreach group [lrange $units 1 end] {
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_[incr copy]]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $root_net
      set clone_net [odb::dbNet_create $block [$clone getName]]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      move_iterms $group $clone_net
      place_at $clone {*}[centre_of $group] PLACED
    }
    incr gates
    incr copies $copy
  }
  set leaves {}
  foreach group [groups $free $leaf_sinks $leaf_span] {
    set leaf [buffer_sinks $strong_buffer $root_net $group ${port}_leaf_[llength $leaves]]
    lappend leaves [$leaf findITerm A]
  }
  set twins 0
  foreach group [groups $leaves $unit_leaves $unit_span] {
    buffer_sinks $gate_twin $root_net $group ${port}_twin_[incr twins]
  }
  utl::info FLW 931 "$port: $gates clock gates, $copies copies and $twins twins on [$root_net getName]"
}

# The builder merges sinks that share a location and leaves one of them unconnected, so the
# new cells are legalized first.
detailed_placement

# Muxes and drivers are fixed once legal, or the builder moves them to the centre of their trees.
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}

# The upper tree uses buf_16, which is 50 ps a level faster than clkbuf_16 at the slow corner.
# The builder splits -clk_nets at spaces, and a Tcl list would brace the escaped names.
set ::env(CTS_ARGS) [list -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -apply_ndr none -sink_clustering_enable \
  -buf_list sky130_fd_sc_hd__buf_16 -root_buf sky130_fd_sc_hd__buf_16]
