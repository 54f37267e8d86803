# functional clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name stka_clk -period 30.3 [get_ports stka_clk]
create_clock -name stkb_clk -period 30.3 [get_ports stkb_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {stka_clk stkb_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]

# scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode and scan_en stay free so that repair covers both modes, and scan_clk, which shares every tree
# with a functional clock behind the clock muxes but never runs with one, is not timed against them
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk stka_clk stkb_clk ring_clk}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM Liberty limits its address and mask pins to 0.04 ns, which no sky130hd driver meets at ss,
# so the flow's copy of that Liberty drops the limit and this one holds those pins with every other
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Hold on the input ports is repaired to a margin of its own. Each budget counts from the register
# nearest the mean arrival of its tree, and that register moves once the layout is extracted: the
# closure pass read +0.051 ns of hold at the fast corner on global routes, and sign-off then read
# -0.069 ns (ff) and -0.060 ns (tt) in shift, at ch_rx_valid to u_deframer.rx_valid_q_reg, whose
# reference register clocked 0.285 ns before the capturing one. The flow's minimum input delays lie
# this far below sign-off's.
set input_hold_margin 0.2
set core_outside [at_mean_arrival core_clk]
set stka_outside [at_mean_arrival stka_clk]
set stkb_outside [at_mean_arrival stkb_clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_outside [at_mean_arrival scan_clk]

# channel
set_input_delay {*}$core_outside -max 5.6 [get_ports ch_rx_*]
set_input_delay {*}$core_outside -min -$input_hold_margin [get_ports ch_rx_*]
set_output_delay {*}$core_outside -max 5.6 [get_ports ch_tx_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports ch_tx_*]

# die ports, stack A
set stka_die_ports {die0_* die1_* die2_* die3_*}
set_input_delay {*}$stka_outside -max 12.0 [get_ports -filter "direction == input" $stka_die_ports]
set_input_delay {*}$stka_outside -min -$input_hold_margin [get_ports -filter "direction == input" $stka_die_ports]
set_output_delay {*}$stka_outside -max 12.0 [get_ports -filter "direction == output" $stka_die_ports]
set_output_delay {*}$stka_outside -min 0.0 [get_ports -filter "direction == output" $stka_die_ports]

# die ports, stack B
set stkb_die_ports {die4_* die5_* die6_* die7_*}
set_input_delay {*}$stkb_outside -max 12.0 [get_ports -filter "direction == input" $stkb_die_ports]
set_input_delay {*}$stkb_outside -min -$input_hold_margin [get_ports -filter "direction == input" $stkb_die_ports]
set_output_delay {*}$stkb_outside -max 12.0 [get_ports -filter "direction == output" $stkb_die_ports]
set_output_delay {*}$stkb_outside -min 0.0 [get_ports -filter "direction == output" $stkb_die_ports]

# register ring
set_input_delay {*}$ring_outside -max 40.0 [get_ports {ring_in ring_load}]
set_input_delay {*}$ring_outside -min -$input_hold_margin [get_ports {ring_in ring_load}]
set_output_delay {*}$ring_outside -max 40.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# scan pins in functional mode
set_input_delay {*}$core_outside -max 5.6 [get_ports scan_in*]
set_input_delay {*}$core_outside -min -$input_hold_margin [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# every port in scan shift
# the reset pins take only this budget, since with test_mode free their bypass to every register is the
# longer path and the clock groups above would cut a functional bound to the reset synchronizers
set_input_delay {*}$scan_outside -max 20.0 -add_delay [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min -$input_hold_margin -add_delay [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 20.0 -add_delay [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 -add_delay [all_outputs]

# clock crossings
# every crossing is bounded at 10 ns so that the bits of a Gray pointer land within one cycle of either clock
# (10 ns plus 1.1 ns of launch and capture skew stays under the 12.5 ns core period)

# core_clk to the stack and ring domains
# write gearbox entries, Gray pointers, flush levels and status reach these domains only through nbr_sync or held registers
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks {stka_clk stkb_clk ring_clk}]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {stka_clk stkb_clk ring_clk}]

# stka_clk to the core and ring domains
# read gearbox entries, Gray pointers, reset levels and status leave stack A only through nbr_sync or held registers
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks stka_clk] -to [get_clocks {core_clk ring_clk}]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks stka_clk] -to [get_clocks {core_clk ring_clk}]

# stkb_clk to the core and ring domains
# read gearbox entries, Gray pointers, reset levels and status leave stack B only through nbr_sync or held registers
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks stkb_clk] -to [get_clocks {core_clk ring_clk}]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks stkb_clk] -to [get_clocks {core_clk ring_clk}]

# ring_clk to the core and stack domains
# configuration copies are held in the ring domain and loaded by each destination after its own synchronized request
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks {core_clk stka_clk stkb_clk}]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk stka_clk stkb_clk}]

# scan data pins
# shift runs on scan_clk alone and scan_en is low whenever a functional clock runs, so the scan inputs of the
# registers are timed against scan_clk only (the pins exist once the flow has put in its scan flops, so the
# flow reads this file again after stitching)
set scan_data_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"]
if {[llength $scan_data_pins] > 0} {
  set_false_path -from [get_clocks {core_clk stka_clk stkb_clk ring_clk}] -to $scan_data_pins
}
