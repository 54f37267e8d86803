read_db $::env(ODB)
read_lef -library $::env(LEF)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAIL $text"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc describe {shapes} {
  return [join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%s %s) (%s %s)" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  }] ", "]
}

# the edge that a rectangle touches, in a box from (0, 0) to (width, height)
proc edge_of {x0 y0 x1 y1 width height} {
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $width} { lappend edges east }
  if {$y1 == $height} { lappend edges north }
  if {$y0 == 0} { lappend edges south }
  return [join $edges +]
}

# {layer x0 y0 x1 y1} of each shape, sorted
proc shapes_of {boxes {dx 0} {dy 0}} {
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend shapes [list [$layer getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort -unique $shapes]
}

# abstract
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL the abstract has no macro $design"
  puts "LEF FAIL"
  exit 1
}

# outline
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "size [microns [$master getWidth]] x [microns [$master getHeight]] um in the abstract,\
    [microns $width] x [microns $height] um in the database"
}
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType] in the abstract, BLOCK expected"
}

# database pins, counted from the die's lower left corner
set expected {}
set supplies {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set name [$bterm getName]
  dict set expected $name [list [$bterm getSigType] [$bterm getIoType] [shapes_of $boxes [$die xMin] [$die yMin]]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
  }
}

# The supply pins also carry every met5 strap of their nets.
foreach name $supplies {
  lassign [dict get $expected $name] type direction shapes
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "met5"} continue
      lappend shapes [list met5 [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set straps [llength [lsearch -all -index 0 $shapes met5]]
  if {$straps == 0} {
    fault "$name has no met5 strap in the database"
  }
  dict set expected $name [list $type $direction [lsort -unique $shapes]]
}

# abstract pins
set found {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set found [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes_of $boxes]]
}

# pins: names, use, direction, layer, edge and shapes
set signal_pins 0
foreach name [lsort [dict keys $expected]] {
  lassign [dict get $expected $name] type direction shapes
  if {![dict exists $found $name]} {
    fault "pin $name is missing from the abstract"
    continue
  }
  lassign [dict get $found $name] lef_type lef_direction lef_shapes
  if {$lef_type ne $type} {
    fault "pin $name: use $lef_type in the abstract, $type in the database"
  }
  if {$lef_direction ne $direction} {
    fault "pin $name: direction $lef_direction in the abstract, $direction in the database"
  }
  if {$type in {POWER GROUND}} {
    set missing 0
    foreach shape $shapes {
      if {$shape ni $lef_shapes} {
        incr missing
      }
    }
    set extra 0
    foreach shape $lef_shapes {
      if {$shape ni $shapes} {
        incr extra
      }
    }
    if {$missing || $extra} {
      fault "pin $name: $missing of [llength $shapes] database shapes are missing from the abstract, $extra are not in the database"
    }
    if {[lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]] ne "met5"} {
      fault "pin $name has shapes off met5 in the abstract"
    }
    continue
  }
  incr signal_pins
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  set edges [lsort -unique [lmap shape $shapes {edge_of {*}[lrange $shape 1 4] $width $height}]]
  set lef_edges [lsort -unique [lmap shape $lef_shapes {edge_of {*}[lrange $shape 1 4] $width $height}]]
  if {$lef_layers ne $layers} {
    fault "pin $name: layer $lef_layers in the abstract, $layers in the database"
  }
  if {$lef_edges ne $edges} {
    fault "pin $name: edge '$lef_edges' in the abstract, '$edges' in the database"
  } elseif {[llength $edges] != 1 || $edges eq ""} {
    fault "pin $name: does not lie on exactly one edge ('$edges')"
  }
  if {$lef_shapes ne $shapes} {
    fault "pin $name: [describe $lef_shapes] in the abstract, [describe $shapes] in the database"
  }
}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    fault "pin $name of the abstract is not in the database"
  }
}

# Obstructions cover the outline on li1 to met4 and leave met5 to the straps.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  set name [$layer getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $name
  }
  if {$name eq "met5"} {
    fault "obstruction on met5 at [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    fault "$layer is not blocked over the whole outline"
  }
}

puts "abstract: [microns $width] x [microns $height] um, $signal_pins signal pins, supplies $supplies, blocked [lsort -unique $blocked]"
if {$faults} {
  puts "LEF FAIL $faults faults"
  exit 1
}
puts "LEF PASS"
