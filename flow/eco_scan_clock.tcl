source [file join [file dirname [info script]] clock_tree.tcl]

# scan clock wires
# The tree builder roots scan_clk at the centre of its four clock muxes, so a buf_4 at the south
# pin and the root's own branches drive up to 1.9 mm of wire, and the scan clock read 1.0 ns of
# slew at the root and 0.87 ns at the stack A mux at ss. A clkbuf_16 is put at the pin, and one
# halfway along each branch that is longer than the limit below.
set scan_branch_limit 600.0

# The pin's buffer is put once: on the second closure layout the second round found it there and
# put another after it (insert_buffer appends a number to the names that it is given).
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [box_centre [[$block findBTerm scan_clk] getBBox]] pin_x pin_y
set port_buffered 0
foreach iterm [$scan_net getITerms] {
  if {[string match scan_clk_port_buffer* [[$iterm getInst] getName]]} {
    set port_buffered 1
  }
}
if {!$port_buffered} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$scan_net getName]] \
    -location [clear_point $pin_x $pin_y] \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_port_net
}

set branches 0
foreach port {core_clk stka_clk stkb_clk ring_clk} {
  set mux [clock_mux $port]
  set input [$mux findITerm A1]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  if {[dbu_to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] <= $scan_branch_limit} {
    continue
  }
  incr branches

  # Antenna diodes that routing put on the far half of the branch go with the mux's pin, or the
  # driver's net still runs to them (1.4 mm with 11 diodes, 0.84 ns of slew at ss).
  set loads [get_pins [$mux getName]/A1]
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
    -load_pins $loads \
    -location [clear_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -buffer_name scan_clk_branch_$branches -net_name scan_clk_branch_net_$branches
}
utl::info FLW 973 "scan_clk buffered [expr {$port_buffered ? {before} : {now}}] at its pin and on $branches long branches"

# scan clock port skew
# Sign-off holds each register on a port path within 3% of its clock's period (0.5 ns at least,
# with macros) of the clock's mean arrival, and the scan clock reaches every register through
# the four clock muxes. The ring's tree is the shortest, so in shift mode its port registers came
# 1.527 ns before the scan clock's mean on the second closure layout, against 1.5 ns. A tree whose
# port registers arrive more than the budget below before the mean gets a delay cell at its mux's
# scan input, which shift mode alone passes through. Arrivals are taken with test_mode set, so
# that only the scan clock reaches the registers, and the tree of a register is the functional
# clock that reaches it without.
# The flow read the ring's port registers 1.385 ns before the mean where sign-off read 1.527 ns
# on the same layout, so the margin is wider than that gap.
set scan_port_margin 0.3
set tree_of {}
foreach port {core_clk stka_clk stkb_clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $port] -cells] {
    dict set tree_of [sta::sta_to_db_inst $cell] $port
  }
}
set test_mode [get_ports test_mode]
set_case_analysis 1 $test_mode
set scan_period [get_property [get_clocks scan_clk] period]
set scan_budget [expr {max(0.03 * $scan_period, 0.5) - $scan_port_margin}]
set sum 0.0
set count 0
set spans {}
foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![dict exists $port_cells $inst] || ![dict exists $tree_of $inst]} {
    continue
  }
  set tree [dict get $tree_of $inst]
  if {![dict exists $spans $tree]} {
    dict set spans $tree [list $arrival $arrival]
  }
  lassign [dict get $spans $tree] earliest latest
  dict set spans $tree [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
}
unset_case_analysis $test_mode
set scan_mean [expr {$count ? $sum / $count : 0.0}]
set delayed_trees 0
dict for {tree span} $spans {
  lassign $span earliest latest
  set need [expr {$scan_mean - $scan_budget - $earliest}]
  set room [expr {$scan_mean + $scan_budget - $latest}]
  utl::info FLW 977 [format "scan_clk in the %s tree: port registers %.3f to %.3f ns, mean %.3f ns, budget %.3f ns" \
    $tree $earliest $latest $scan_mean $scan_budget]
  if {$need <= 0.0} {
    continue
  }
  set choice [delay_cell $need $room]
  if {$choice eq ""} {
    utl::warn FLW 978 "scan_clk in the $tree tree: no delay cell fits between $need and $room ns"
    continue
  }
  set mux [clock_mux $tree]
  set input [$mux findITerm A1]
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell $choice -net [get_nets [[$input getNet] getName]] \
    -load_pins [get_pins [$mux getName]/A1] -location [clear_point $x $y] \
    -buffer_name scan_clk_delay_$tree -net_name scan_clk_delay_net_$tree
  incr delayed_trees
  utl::info FLW 979 "scan_clk delayed by $choice at the $tree tree's mux"
}
