source [file join [file dirname [info script]] stage_timing.tcl]

# supplies of the tree's buffers
global_connect

# every clock gate and leaf buffer still on a tree
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    set pin CLK
  } elseif {[regexp {_(leaf|twin)_[0-9]+$} [$inst getName]]} {
    set pin A
  } else {
    continue
  }
  if {[[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/$pin is not on a clock tree"
  }
}

# port budgets on the built tree
# The flow's SDC counts port delays from the mean clock arrival, which exists only now, and the
# flow has dropped SDC_FILE by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing and hold
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
