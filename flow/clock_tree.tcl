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

# Put a buffer at the centre of some pins and move them onto its own net. The net takes a prefix,
# because a net named like an instance makes the SPEF's internal nodes read as pins.
proc buffer_sinks {master driver_net iterms name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  place_at $buffer {*}[centre_of $iterms] PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  move_iterms $iterms $net
  return $buffer
}

# Buffer tree over the input pins of a net, with leaves of at most 32 pins within 200 um and levels
# of at most 8 buffers above them, each at the centre of its loads. Returns the buffer and level counts.
proc load_tree {net prefix net_prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set leaf_span [expr {200 * [$block getDbUnitsPerMicron]}]
  set loads [input_iterms $net]
  set level 0
  set buffers 0
  while {[llength $loads] > 8} {
    if {$level == 0} {
      set parts [groups $loads 32 $leaf_span]
    } else {
      set parts [groups $loads 8 [expr {1 << 40}]]
    }
    set loads {}
    foreach part $parts {
      set name ${prefix}_tree_${level}_$buffers
      set buffer [odb::dbInst_create $block $master $name]
      place_at $buffer {*}[centre_of $part] PLACED
      set branch [odb::dbNet_create $block ${net_prefix}_$name]
      [$buffer findITerm X] connect $branch
      move_iterms $part $branch
      [$buffer findITerm A] connect $net
      lappend loads [$buffer findITerm A]
      incr buffers
    }
    incr level
  }
  return [list $buffers $level]
}
