source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] domains.tcl]

# The installed global placer gives a fence region the area of its bounding box and takes from it
# the fixed area of the whole core (2.49 mm2 here, the SRAMs and taps), so a fence in the west
# band gets a negative target density and diverges (GPL-0302, GPL-0305). The groups are held to
# their bands instead. A quick placement without bands gives each group's registers their
# order, that order is mapped into the group's band, and the registers stay fixed there while
# the flow's global placement places the logic around them.
set block [ord::get_db_block]
floorplan_bands band

# placement without bands
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# registers of each group
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set group [register_group $inst]
  if {$group eq "core" && [east_register $inst]} {
    set group east
  }
  if {$group eq ""} {
    continue
  }
  lappend members($group) $inst
}

# Each group's registers are spread evenly over its band in the order that the first placement
# gave them: sorted by x into columns, and by y within each column.
set seeded 0
set margin 5.0
foreach group [lsort [array names members]] {
  set points {}
  foreach inst $members($group) {
    lassign [$inst getLocation] x y
    lappend points [list [dbu_to_um $x] [dbu_to_um $y] $inst]
  }
  if {$group eq "core"} {
    # other core registers keep their places east of the stack logic
    lassign $band(core) x0
    foreach point $points {
      lassign $point x y inst
      if {$x < $x0 + $margin} {
        $inst setLocation [um [expr {$x0 + $margin}]] [um $y]
      }
    }
    continue
  }
  lassign $band($group) x0 y0 x1 y1
  set x0 [expr {$x0 + $margin}]
  set y0 [expr {$y0 + $margin}]
  set x1 [expr {$x1 - $margin - 9.0}]
  set y1 [expr {$y1 - $margin - 2.72}]
  set count [llength $points]
  set columns [expr {max(1, round(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
  set sorted [lsort -real -index 0 $points]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set cells [lsort -real -index 1 [lrange $sorted $first $last]]
    set rows [llength $cells]
    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
    set row 0
    foreach point $cells {
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set inst [lindex $point 2]
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus FIRM
      incr row
      incr seeded
    }
  }
}
utl::info FLW 940 "$seeded registers fixed in their bands for global placement"

# The SRAM read data is captured half a cycle after the falling edge, so each dout1 register is
# fixed beside its pin, north of the macro's halo, and the pin drives a few micrometres of wire.
set captured 0
foreach sram [sram_instances] {
  set top [[$sram getBBox] yMax]
  foreach iterm [$sram getITerms] {
    if {![regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set register [$load getInst]
      set width [[$register getMaster] getWidth]
      set y [expr {$top + [um $::sram_halo] + [um 1.0] + ($bit % 2) * [um 5.44]}]
      $register setLocation [expr {$pin_x - $width / 2}] $y
      $register setPlacementStatus FIRM
      incr captured
    }
  }
}
utl::info FLW 943 "$captured SRAM read registers fixed beside their dout1 pins"
