source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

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
