source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

# with BY_GROUP set, cells are drawn in the colour of their floorplan group
set by_group [expr {[info exists ::env(BY_GROUP)] && $::env(BY_GROUP)}]
if {$by_group} {
  source [file join [file dirname [info script]] domains.tcl]
  cell_groups group
}

# Boxes for the layout picture. Taps, fill and decap cells are left out, because
# they cover every row evenly and would hide where the logic lies.
set file [open $::env(BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {__(fill|decap|tap)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master getType] eq "BLOCK" ? "sram" : "cell"}]
  if {$by_group && $kind eq "cell" && [info exists group($inst)]} {
    regsub {[0-7]$} $group($inst) {} kind
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
