source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop becomes its own scan twin (dfxtp to sdfxtp, dfrtp to sdfrtp and so on).
# scan_replace was not used because it maps dfrtp onto the larger sdfrbp.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $name -> flop]} {
    continue
  }
  set twin [$db findMaster "sky130_fd_sc_hd__s$flop"]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin for $name"
  }
  set instance_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${instance_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $instance_name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
utl::info FLW 911 "$replaced flops replaced by scan flops"

# Clock gates from synthesis have their test enable tied low: move it to scan_en.
set tied 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr tied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 912 "$tied clock gate test enables moved to scan_en"
