# Levels of a tree above its gates and twins, built here rather than by the tree builder. Each
# level groups the sinks below it by load and span and puts a buffer at the centre of each group.
# Top buffers on a trunk from the driver at the pin then drive the last level.

# wire capacitance of a clock net at the flow's estimate (met3), pF per um
set ::clock_wire_cap 0.000215

proc pin_cap {iterm} {
  global pin_caps
  set key [[$iterm getInst] getMaster]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) [get_property [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
  }
  return $pin_caps($key)
}

# Rectilinear spanning tree over points in um, which reads a little longer than the router's tree.
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reached [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set distance {}
  foreach point $rest {
    lappend distance [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
  }
  set length 0.0
  while {[llength $rest]} {
    set best 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[lindex $distance $i] < [lindex $distance $best]} {
        set best $i
      }
    }
    set length [expr {$length + [lindex $distance $best]}]
    set new [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    set distance [lreplace $distance $best $best]
    for {set i 0} {$i < [llength $rest]} {incr i} {
      set d [expr {abs([lindex $rest $i 0] - [lindex $new 0]) + abs([lindex $rest $i 1] - [lindex $new 1])}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return $length
}

proc um_point {iterm} {
  lassign [iterm_point $iterm] x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# load on a driver at (x, y) that drives the pins
proc drive_load {x y iterms} {
  set points [list [list $x $y]]
  set cap 0.0
  foreach iterm $iterms {
    lappend points [um_point $iterm]
    set cap [expr {$cap + [pin_cap $iterm]}]
  }
  return [expr {$cap + $::clock_wire_cap * [tree_length $points]}]
}

proc group_load {iterms} {
  lassign [centre_of $iterms] x y
  return [drive_load [dbu_to_um $x] [dbu_to_um $y] $iterms]
}

proc halves {iterms} {
  set points [lmap iterm $iterms {list {*}[iterm_point $iterm] $iterm}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Split pins at the median of their longer side until each group's load and span fit.
proc load_groups {iterms cap span} {
  if {![llength $iterms]} {
    return {}
  }
  set points [lmap iterm $iterms {um_point $iterm}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] == 1 || ($extent <= $span && [group_load $iterms] <= $cap)} {
    return [list $iterms]
  }
  lassign [halves $iterms] low high
  return [concat [load_groups $low $cap $span] [load_groups $high $cap $span]]
}

proc new_buffer {x y name {master ""}} {
  if {$master eq ""} {
    set master $::tree_master
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_[incr ::repeaters]]
  place_at $buffer [um $x] [um $y] PLACED
  set net [odb::dbNet_create [ord::get_db_block] clknet_[$buffer getName]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

# The top level's buffers sit on the trunk, a line west from the driver at the pin's height, each
# where the trunk passes closest to the centre of its sinks.
proc trunk_point {iterms} {
  lassign [centre_of $iterms] x y
  set x [expr {min(max([dbu_to_um $x], min($::trunk_start, $::trunk_end)), max($::trunk_start, $::trunk_end))}]
  return [list $x $::trunk_y]
}

proc trunk_groups {iterms cap} {
  if {[llength $iterms] == 1 || [drive_load {*}[trunk_point $iterms] $iterms] <= $cap} {
    return [list $iterms]
  }
  lassign [halves $iterms] low high
  return [concat [trunk_groups $low $cap] [trunk_groups $high $cap]]
}

# Repeaters split the trunk into equal segments. A top buffer on an earlier segment than the last
# gets as many pad buffers in front as segments remain, so that every branch has the same depth.
proc trunk_tree {root_net driver nodes name} {
  lassign [box_centre [$driver getBBox]] x y
  set ::trunk_start [dbu_to_um $x]
  set ::trunk_y [dbu_to_um $y]
  set xs [lmap iterm $nodes {dbu_to_um [lindex [centre_of [list $iterm]] 0]}]
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set ::trunk_end [expr {$mean < $::trunk_start ? [tcl::mathfunc::min $::trunk_start {*}$xs] : [tcl::mathfunc::max $::trunk_start {*}$xs]}]
  set groups [trunk_groups $nodes $::top_cap]

  set length [expr {abs($::trunk_end - $::trunk_start)}]
  set direction [expr {$::trunk_end < $::trunk_start ? -1 : 1}]
  set segments [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set nets [list $root_net]
  set from $root_net
  for {set segment 1} {$segment < $segments} {incr segment} {
    set repeater [new_buffer [expr {$::trunk_start + $direction * $segment * $length / $segments}] $::trunk_y ${name}_trunk]
    [$repeater findITerm A] connect $from
    set from [[$repeater findITerm X] getNet]
    lappend nets $from
  }

  set top 0
  foreach group $groups {
    lassign [trunk_point $group] tap_x tap_y
    set segment [expr {min($segments - 1, int(abs($tap_x - $::trunk_start) / ($length / $segments + 1e-9)))}]
    set buffer [new_buffer $tap_x $tap_y ${name}_top]
    move_iterms $group [[$buffer findITerm X] getNet]
    set input [$buffer findITerm A]
    for {set pad $segment} {$pad < $segments - 1} {incr pad} {
      set padding [new_buffer $tap_x $tap_y ${name}_pad $::pad_master]
      $input connect [[$padding findITerm X] getNet]
      set input [$padding findITerm A]
    }
    $input connect [lindex $nets $segment]
    incr top
  }
  utl::info FLW 947 "$name: trunk of [format %.0f $length] um in $segments segments, $top top buffers"
}

proc level_tree {root_net driver levels name} {
  set nodes [input_iterms $root_net]
  set level 0
  foreach {cap span} $levels {
    incr level
    set next {}
    foreach group [load_groups $nodes $cap $span] {
      set buffer [buffer_sinks $::tree_master $root_net $group ${name}_level${level}_[llength $next]]
      lappend next [$buffer findITerm A]
    }
    utl::info FLW 946 "$name level $level: [llength $next] buffers over [llength $nodes] sinks"
    set nodes $next
  }
  foreach iterm $nodes {
    $iterm disconnect
  }
  trunk_tree $root_net $driver $nodes $name
}
