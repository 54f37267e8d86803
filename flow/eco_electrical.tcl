# last round of the repair stage: drivers of nets over their limits, then hold
# Sourced by flow/eco.tcl with the extracted parasitics of the layout that the repair rounds left.
# The rounds size the buffers that they add on wire estimates. On release 1.0, sign-off then found
# 159 pins over the slew limit and 3 over capacitance at ss, all on nets of such buffers (clkbuf_2
# and buf_6 driving about 1 mm that the detailed router took round the SRAMs, mostly on met1 and
# met2, with up to 42 antenna diodes by the load). A trial on that database sized the 17 drivers
# to buf_8 and left 83 pins; buf_16 brought the worst net of that trial from 0.884 to 0.688 ns.
# Here each driver of a net that comes within the margin below of a limit on the extraction is
# sized to the weakest stronger cell of its kind that brings its nets inside it. A net that the
# strongest cell cannot bring inside is split by a buffer halfway along.

# fraction of each limit that a pin may reach
set electrical_margin 0.9
# buffers are sized within this list, inverters and gates within their own kind
set electrical_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set electrical_split_cell sky130_fd_sc_hd__buf_16
set electrical_corners {slow fast}

# pins of a report_check_types report within the margin of their limit
# Each row gives the pin, its limit, its value and its slack.
proc pins_near_limit {report} {
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      if {$limit > 0.0 && $value > $::electrical_margin * $limit} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# pins near a limit at any corner, over the whole design or on one net
proc near_limit {args} {
  set pins {}
  foreach corner $::electrical_corners {
    foreach check {-max_slew -max_capacitance} {
      # The body is evaluated in the procedure of with_output_to_variable, so it is built here.
      sta::with_output_to_variable report [list report_check_types -scenes $corner $check \
        -max_count 5000 -digits 4 -no_line_splits {*}$args]
      foreach pin [pins_near_limit $report] {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}

# the output pin that drives an output port, or ""
proc port_driver_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# the cell that drives the net of a pin or output port, or "" for an input port, a macro or a
# clock net
# Clock nets are left to the tree and its balancing, which set their latencies.
proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [port_driver_pin $pin_name]
    if {$pin eq ""} {
      return ""
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_full_name $cell]
}

# the stronger cells that may replace a master, weakest first
proc stronger_cells {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> kind size]} {
    return {}
  }
  if {[regexp {__(clk)?buf$} $kind]} {
    set choices $::electrical_buffers
  } else {
    set choices {}
    foreach lib_cell [get_lib_cells -quiet */${kind}_*] {
      set name [get_name $lib_cell]
      if {[regexp "^${kind}_(\[0-9\]+)\$" $name -> other]} {
        lappend choices [list $other $name]
      }
    }
    set choices [lmap choice [lsort -unique -integer -index 0 $choices] {lindex $choice 1}]
  }
  set stronger {}
  foreach name $choices {
    regexp {_([0-9]+)$} $name -> other
    if {$other > $size} {
      lappend stronger $name
    }
  }
  return $stronger
}

# pins near a limit on the nets of a cell, its inputs' nets included
proc cell_near_limit {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend pins {*}[near_limit -net $net]
    }
  }
  return $pins
}

set sized {}
set left {}
set undriven {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers {}
  foreach pin [near_limit] {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      dict set undriven $pin 1
    } elseif {![dict exists $left $driver]} {
      dict set drivers $driver 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set choices [stronger_cells $master]
    if {![llength $choices]} {
      dict set left $name $master
      continue
    }
    foreach target $choices {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      if {![llength [cell_near_limit $name]]} {
        break
      }
    }
    utl::info FLW 980 "pass $pass: $name sized from $master to $target"
    dict set sized $name $target
  }
}

# A net that an SRAM output drives near its capacitance limit has its one load moved beside the
# pin, with the antenna diodes that were put by the load. On release 1.0 g_port[1]'s dout1[2]
# drove a repeater 43 um away over 162 um of wire, 29.3 fF against 27.56 fF at ss. The diodes are
# moved, not removed: with four removed, the antenna repair of the next routing session crashed
# (signal 11 in dbInst::getBBox under RepairAntennas::setDiodeLoc). The database then held 6,491
# diodes numbered up to 6,495, which fits a repair that names a new diode by the count of diodes
# and gets no instance when the name is taken.
set block [ord::get_db_block]
set moved 0
foreach pin [near_limit] {
  set sta_pin [get_pins -quiet $pin]
  if {![llength $sta_pin] || [get_property $sta_pin direction] ne "output"
      || [string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $sta_pin] ref_name]]} {
    continue
  }
  set db_net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  set loads {}
  set diodes {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
    } elseif {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  lassign [clear_point $pin_x $pin_y] x y
  $load setLocation [um $x] [um $y]
  $load setPlacementStatus PLACED
  foreach diode $diodes {
    $diode setLocation [um $x] [um $y]
    $diode setPlacementStatus PLACED
  }
  incr moved
  utl::info FLW 985 "[$load getName] moved beside $pin with [llength $diodes] antenna diodes"
}

# Nets whose driver is at its strongest and that are still near a limit are split halfway between
# the driver and the middle of their loads. A point on an SRAM or its halo moves clear of it.
# The nets are listed before the first split, since a split moves the loads to a new net that is
# not yet annotated.
set split_nets {}
foreach pin [near_limit] {
  if {[net_driver $pin] ne ""} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      set object [port_driver_pin $pin]
    }
    dict set split_nets [get_full_name [get_nets -of_objects $object]] 1
  }
}
set split 0
foreach net_name [dict keys $split_nets] {
  set net [get_nets $net_name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set db_net [sta::sta_to_db_net $net]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver_xy [list $x $y]
    } else {
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count || ![info exists driver_xy]} {
    continue
  }
  set x [expr {round(([lindex $driver_xy 0] + $xs / $count) / 2.0)}]
  set y [expr {round(([lindex $driver_xy 1] + $ys / $count) / 2.0)}]
  unset driver_xy
  incr split
  # an output port is the net's only load, and the buffer then takes the whole net
  set load_args [expr {[llength $loads] ? [list -load_pins $loads] : {}}]
  insert_buffer -buffer_cell $electrical_split_cell -net $net {*}$load_args \
    -location [clear_point $x $y] -buffer_name electrical_split_$split \
    -net_name electrical_split_net_$split
  utl::info FLW 981 "$net_name split halfway by electrical_split_$split"
}
foreach pin [dict keys $undriven] {
  utl::warn FLW 984 "$pin is near a limit on a net that an input port, a macro or a clock tree drives"
}
dict for {name master} $left {
  utl::warn FLW 982 "$name ($master) drives a net near a limit and has no stronger kind"
}
utl::info FLW 983 "[dict size $sized] drivers sized, $moved SRAM loads moved, $split nets split"

# Hold on the extraction, since no round follows the last round's repairs.
repair_timing -hold -hold_margin 0.05
