# Prints the [power] feed points of signoff/chafer_nbr.toml: both ends of every
# met5 strap of VDD and VSS, where the chip grid joins the block.
set db_file $::env(ODB)
read_db $db_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set x0 [expr {[$box xMin] / double($unit) + 0.8}]
      set x1 [expr {[$box xMax] / double($unit) - 0.8}]
      lappend points [format {["met5", %.2f, %.2f]} $x0 $y] [format {["met5", %.2f, %.2f]} $x1 $y]
    }
  }
  if {[llength $points] == 0} {
    puts stderr "no met5 straps on $net_name"
    exit 1
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
