# routed length of a net, in um
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  # One decoder serves the whole session, because deleting a decoder from Tcl corrupts the heap.
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  $::wire_decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$::wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$::wire_decoder getPoint]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0])
                          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [dbu_to_um $length]
}

# half perimeter of the box around a net's pins, in um
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [dbu_to_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# length and pin span of every routed signal net
proc net_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set lengths [$net getName] [list [wire_length $net] [pin_span $net]]
  }
  return $lengths
}

proc write_net_lengths {lengths path} {
  set file [open $path w]
  dict for {name figures} $lengths {
    puts $file [list $name {*}$figures]
  }
  close $file
}

proc read_net_lengths {path} {
  set lengths [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set lengths [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  return $lengths
}

# Compares every net against its length before. A net fails when it is more than $limit times
# as long and over $floor um longer, unless its pins spread by at least half of that growth, in
# which case it is listed as moved. Returns the failed nets.
proc check_net_lengths {before limit floor} {
  set block [ord::get_db_block]
  set rows {}
  set failed {}
  set moved {}
  set total_before 0.0
  set total_after 0.0
  dict for {name figures} $before {
    lassign $figures old_length old_span
    set net [$block findNet $name]
    if {$net eq "NULL" || $old_length <= 0.0} {
      continue
    }
    set length [wire_length $net]
    set span [pin_span $net]
    set total_before [expr {$total_before + $old_length}]
    set total_after [expr {$total_after + $length}]
    set row [list $name $old_length $length [expr {$length / $old_length}] $old_span $span]
    lappend rows $row
    if {$length > $limit * $old_length && $length - $old_length > $floor} {
      if {$span - $old_span >= ($length - $old_length) / 2.0} {
        lappend moved $row
      } else {
        lappend failed $row
      }
    }
  }

  set format "%-48s %10s %10s %7s %10s %10s"
  puts [format "net lengths: %d nets, %.0f um before, %.0f um after" \
    [llength $rows] $total_before $total_after]
  puts [format $format net "before um" "after um" factor "pins um" "pins now"]
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
    lassign $row name old_length length factor old_span span
    puts [format $format $name [format %.1f $old_length] [format %.1f $length] [format %.2f $factor] \
      [format %.1f $old_span] [format %.1f $span]]
  }
  foreach row $moved {
    puts [format "pins moved: %s %.1f to %.1f um, pins %.1f to %.1f um" {*}[lreplace $row 3 3]]
  }
  foreach row $failed {
    puts [format "grown: %s %.1f to %.1f um (%.2f times), pins %.1f to %.1f um" {*}$row]
  }
  return $failed
}

# A buffer that lands on an SRAM or its halo is moved to the nearest point clear of it, and one
# below the first row is moved up into it. Left there, the legalizer could not reach a row, and
# the detailed router aborted in guide generation.
proc clear_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set y [expr {max($y, [$core yMin] + [um 3.0])}]
  set margin [um [expr {$::sram_halo + 15.0}]]
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
