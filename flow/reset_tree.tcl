source [file join [file dirname [info script]] clock_tree.tcl]

# reset trees
# Left to repair_design, a reset net is buffered as a chain along its Steiner tree: the core reset
# reached the scheduler through 60 buffers and 12 ns, and missed recovery by 0.47 ns at global
# route. Each net with 64 or more reset pins gets a buffer tree first, with leaves of at most 32
# pins within 200 um and levels of at most 8 buffers above them, each at the centre of its loads.
set block [ord::get_db_block]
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
  set sinks [llength [input_iterms $net]]
  lassign [load_tree $net $prefix rstnet] buffers levels
  utl::info FLW 944 "[$net getName]: $sinks pins, $buffers tree buffers in $levels levels"
}

# scan enable tree
# Unless SCAN_ENABLE_TREE is 0, scan_en gets a tree like the reset nets, behind its port buffer. Left
# whole, its 13,800 pins are estimated and timed again at every flop that repair_design resizes,
# about 0.6 s each, because repair reaches the port buffer last, and the resize step takes 50 minutes.
if {$::env(SCAN_ENABLE_TREE)} {
  set net [[$block findBTerm scan_en] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set sinks [llength [input_iterms $net]]
  lassign [load_tree $net scan_en scannet] buffers levels
  utl::info FLW 945 "scan_en: $sinks pins, $buffers tree buffers in $levels levels"
}

global_connect
