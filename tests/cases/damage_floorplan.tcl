source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

# port 3 SRAM mirrored, port 5 SRAM one micrometre low
foreach inst [sram_instances] {
  switch [sram_port $inst] {
    3 {
      $inst setPlacementStatus PLACED
      $inst setOrient MX
      $inst setPlacementStatus FIRM
    }
    5 {
      $inst setPlacementStatus PLACED
      set location [$inst getLocation]
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - [um 1.0]}]
      $inst setPlacementStatus FIRM
    }
    6 {
      [$inst findITerm vssd1] disconnect
    }
  }
}

# a die port moved to the east edge
set bterm [$block findBTerm die3_cle]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met3] \
  [expr {[$die xMax] - 1400}] [um 1000.0] [$die xMax] [expr {[um 1000.0] + 300}]
$pin setPlacementStatus PLACED

# one scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

# a stack A register of port 1 moved beside the east SRAM column
source [file join [file dirname [info script]] .. .. flow domains.tcl]
foreach inst [$block getInsts] {
  if {[register_group $inst] eq "stka1"} {
    $inst setLocation [um 2200.0] [um 1800.0]
    break
  }
}

write_db $::env(DAMAGED)
