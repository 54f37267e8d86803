set design chafer_nbr
set power_aware $::env(POWER_AWARE)

# netlist, linked against the cell and macro abstracts
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set netlist [ord::get_db_block]

# final database, in a database of its own
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ODB)
set final [[$final_db getChip] getBlock]

# Physical-only cells stand only in the power-aware netlist, and supply nets
# only there.
set instances {}
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  if {!$power_aware && [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} continue
  dict set instances [$inst getName] [$master getName]
}
set nets {}
foreach net [$final getNets] {
  if {!$power_aware && [$net getSigType] in {POWER GROUND}} continue
  dict set nets [$net getName] 1
}
set ports {}
foreach bterm [$final getBTerms] {
  if {!$power_aware && [$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] 1
}

set netlist_instances {}
foreach inst [$netlist getInsts] {
  dict set netlist_instances [$inst getName] [[$inst getMaster] getName]
}
set netlist_nets {}
foreach net [$netlist getNets] {
  dict set netlist_nets [$net getName] 1
}
set netlist_ports {}
foreach bterm [$netlist getBTerms] {
  dict set netlist_ports [$bterm getName] 1
}

# counts, then the first few names that differ
set faults 0
foreach {kind expected found} [list instances $instances $netlist_instances nets $nets $netlist_nets \
                                 ports $ports $netlist_ports] {
  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  set line "$kind: [dict size $found] in the netlist, [dict size $expected] in the database"
  if {[dict size $found] != [dict size $expected] || [llength $missing] || [llength $extra]} {
    incr faults
    puts "FAIL $line, [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] not in the database ([lrange $extra 0 4])"
  } else {
    puts "$line"
  }
}

set swapped {}
dict for {name master} $instances {
  if {[dict exists $netlist_instances $name] && [dict get $netlist_instances $name] ne $master} {
    lappend swapped "$name ([dict get $netlist_instances $name] for $master)"
  }
}
if {[llength $swapped]} {
  incr faults
  puts "FAIL [llength $swapped] instances have another cell in the netlist: [lrange $swapped 0 4]"
}

if {$faults} {
  puts "NETLIST FAIL [file tail $::env(NETLIST)]"
  exit 1
}
puts "NETLIST PASS [file tail $::env(NETLIST)]"
