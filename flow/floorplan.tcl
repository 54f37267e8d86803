source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [dbu_to_um [$die xMin]]
set die_y0 [dbu_to_um [$die yMin]]
set die_x1 [dbu_to_um [$die xMax]]
set die_y1 [dbu_to_um [$die yMax]]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]

# Ports matching a pattern, in name order with bus bits in index order.
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly over one edge from start to end (um along the edge).
proc place_edge {names edge start end} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer met3; set size {1.4 0.3}; set location [list $die_x0 $position] }
      east  { set layer met3; set size {1.4 0.3}; set location [list $die_x1 $position] }
      north { set layer met2; set size {0.14 1.4}; set location [list $position $die_y1] }
      south { set layer met2; set size {0.14 1.4}; set location [list $position $die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# west edge: die ports, die0 at the north end
set west {}
for {set port 0} {$port < 8} {incr port} {
  lappend west {*}[ports_like "die${port}_*"]
  if {$port == 1} {
    lappend west stka_clk
  }
  if {$port == 5} {
    lappend west stkb_clk
  }
}
place_edge [lreverse $west] west $core_y0 $core_y1

# east edge: transmit south, core clock in the middle, receive north
set middle [expr {($core_y0 + $core_y1) / 2}]
place_edge [lreverse [ports_like "ch_tx_*"]] east $core_y0 [expr {$middle - 5}]
place_edge {core_clk} east [expr {$middle - 5}] [expr {$middle + 5}]
place_edge [lreverse [ports_like "ch_rx_*"]] east [expr {$middle + 5}] $core_y1

# north edge: stack resets to the west, ring in the middle, core reset to the east
set width [expr {$core_x1 - $core_x0}]
place_edge {stka_rst_n stkb_rst_n} north [expr {$core_x0 + 0.25 * $width}] [expr {$core_x0 + 0.30 * $width}]
place_edge [ports_like "ring_*"] north [expr {$core_x0 + 0.45 * $width}] [expr {$core_x0 + 0.55 * $width}]
place_edge {core_rst_n} north [expr {$core_x0 + 0.70 * $width}] [expr {$core_x0 + 0.75 * $width}]

# south edge: test pins, scan data interleaved along the edge
set test {}
foreach index [lsort -integer [lmap name [ports_like "scan_in*"] {regsub {.*\[([0-9]+)\]} $name {\1}}]] {
  lappend test "scan_in\[$index\]" "scan_out\[$index\]"
}
set half [expr {[llength $test] / 2}]
place_edge [lrange $test 0 [expr {$half - 1}]] south [expr {$core_x0 + 0.05 * $width}] [expr {$core_x0 + 0.45 * $width}]
place_edge {scan_clk test_mode scan_en} south [expr {$core_x0 + 0.47 * $width}] [expr {$core_x0 + 0.53 * $width}]
place_edge [lrange $test $half end] south [expr {$core_x0 + 0.55 * $width}] [expr {$core_x0 + 0.95 * $width}]

# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "port [$bterm getName] matches no edge"
  }
}
