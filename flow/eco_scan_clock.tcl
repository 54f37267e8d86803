source [file join [file dirname [info script]] clock_tree.tcl]

# scan clock wires
# The tree builder roots scan_clk at the centre of its four clock muxes, so a buf_4 at the south
# pin and the root's own branches drive up to 1.9 mm of wire, and the scan clock read 1.0 ns of
# slew at the root and 0.87 ns at the stack A mux at ss. A clkbuf_16 is put at the pin, and one
# halfway along each branch that is longer than the limit below.
set scan_branch_limit 600.0

set scan_net [[$block findBTerm scan_clk] getNet]
lassign [box_centre [[$block findBTerm scan_clk] getBBox]] pin_x pin_y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$scan_net getName]] \
  -location [clear_point $pin_x $pin_y] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_port_net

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
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
    -load_pins [get_pins [$mux getName]/A1] \
    -location [clear_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -buffer_name scan_clk_branch_$branches -net_name scan_clk_branch_net_$branches
}
utl::info FLW 973 "scan_clk buffered at its pin and on $branches long branches"
