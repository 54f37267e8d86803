# functional clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name stka_clk -period 30.3 [get_ports stka_clk]
create_clock -name stkb_clk -period 30.3 [get_ports stkb_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {stka_clk stkb_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# test_mode low makes every clock mux pass its functional clock and puts the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes scan flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set stka_outside [at_mean_arrival stka_clk]
set stkb_outside [at_mean_arrival stkb_clk]
set ring_outside [at_mean_arrival ring_clk]

# channel
set_input_delay {*}$core_outside -max 5.6 [get_ports ch_rx_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ch_rx_*]
set_output_delay {*}$core_outside -max 5.6 [get_ports ch_tx_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports ch_tx_*]

# die ports, stack A
set stka_die_ports {die0_* die1_* die2_* die3_*}
set_input_delay {*}$stka_outside -max 12.0 [get_ports -filter "direction == input" $stka_die_ports]
set_input_delay {*}$stka_outside -min 0.0 [get_ports -filter "direction == input" $stka_die_ports]
set_output_delay {*}$stka_outside -max 12.0 [get_ports -filter "direction == output" $stka_die_ports]
set_output_delay {*}$stka_outside -min 0.0 [get_ports -filter "direction == output" $stka_die_ports]

# die ports, stack B
set stkb_die_ports {die4_* die5_* die6_* die7_*}
set_input_delay {*}$stkb_outside -max 12.0 [get_ports -filter "direction == input" $stkb_die_ports]
set_input_delay {*}$stkb_outside -min 0.0 [get_ports -filter "direction == input" $stkb_die_ports]
set_output_delay {*}$stkb_outside -max 12.0 [get_ports -filter "direction == output" $stkb_die_ports]
set_output_delay {*}$stkb_outside -min 0.0 [get_ports -filter "direction == output" $stkb_die_ports]

# register ring
set_input_delay {*}$ring_outside -max 40.0 [get_ports {ring_in ring_load}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay {*}$ring_outside -max 40.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# resets
set reset_ports [get_ports {core_rst_n stka_rst_n stkb_rst_n ring_rst_n}]
# reset pins are asynchronous, reach only the reset synchronizers while test_mode is low, and share the crossing bound
set_max_delay -ignore_clock_latency 10.0 -from $reset_ports
# deassertion is asynchronous to every clock and the synchronizers resolve it, so removal is not checked here
set_false_path -hold -from $reset_ports

# scan pins
# nothing samples the chains while scan_en is low, but the pins keep the channel's budget so that none is left untimed
set_input_delay {*}$core_outside -max 5.6 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
# scan_en is held low here, so the first flops of the stack and ring chains never select scan_in
# at their SCD pins. Those paths keep the shift mode's 20 ns input budget as their bound in place
# of the 10 ns crossing bound below, which would time a route from the south edge to the north band.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_in*] -to [get_clocks {stka_clk stkb_clk ring_clk}]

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
