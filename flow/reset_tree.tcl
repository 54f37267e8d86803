source [file join [file dirname [info script]] clock_tree.tcl]

# reset trees
# Left to repair_design, a reset net is buffered as a chain along its Steiner tree: the core reset
# reached the scheduler through 60 buffers and 12 ns, and missed recovery by 0.47 ns at global
# route. Each net with 64 or more reset pins gets a buffer tree first, with leaves of at most 32
# pins within 200 um and levels of at most 8 buffers above them, each at the centre of its loads.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set leaf_span [expr {200 * [$block getDbUnitsPerMicron]}]
set reset_nets {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr resets
    }
  }
  if {$resets >= 64} {
    lappend reset_nets $net
  }
}
foreach net $reset_nets {
  regsub -all {[^A-Za-z0-9]+} [$net getName] _ prefix
  set loads [input_iterms $net]
  set sinks [llength $loads]
  set level 0
  set buffers 0
  while {[llength $loads] > 8} {
    if {$level == 0} {
      set parts [groups $loads 32 $leaf_span]
    } else {
      set parts [groups $loads 8 [expr {1 << 40}]]
    }
    set loads {}
    foreach part $parts {
      set name ${prefix}_tree_${level}_$buffers
      set buffer [odb::dbInst_create $block $master $name]
      place_at $buffer {*}[centre_of $part] PLACED
      set branch [odb::dbNet_create $block rstnet_$name]
      [$buffer findITerm X] connect $branch
      move_iterms $part $branch
      [$buffer findITerm A] connect $net
      lappend loads [$buffer findITerm A]
      incr buffers
    }
    incr level
  }
  utl::info FLW 944 "[$net getName]: $sinks pins, $buffers tree buffers in $level levels"
}
global_connect
