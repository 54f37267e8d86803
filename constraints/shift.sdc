# scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test pins
# test_mode high makes every clock mux pass scan_clk and bypasses the reset synchronizers, while scan_en
# stays free so that shift and capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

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
set scan_outside [at_mean_arrival scan_clk]

# every port, resets included
set_input_delay {*}$scan_outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
