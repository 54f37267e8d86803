kind = "block"
kit = "sky130hd"
# planned about 36,000 instances; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "stka_clk"
modes = ["func"]
period_ns = 30.3
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "stkb_clk"
modes = ["func"]
period_ns = 30.3
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift: every domain runs on the scan clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# ports, functional mode
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "die*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port in scan shift, against the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# outline fixed at RTL freeze: die 2887.88 x 2228.08 um, 1.3 : 1, 45% at the first placement
[[goal]]
figure = "die_area_um2"
min = 6434427
max = 6434428

# sustained read workload: 8 ports at 33 MB/s over a 320 MB/s channel is 82.5% of the slots
[[goal]]
figure = "bench_read_slot_pct"
min = 82.0

[[goal]]
figure = "bench_die_pause_cycles"
max = 0

# stop/restart: stack A stopped 10 times and reset twice under full traffic on stack B
[[goal]]
figure = "bench_stka_clock_stops"
min = 10

[[goal]]
figure = "bench_stka_resets"
min = 2

[[goal]]
figure = "bench_stop_restart_core_cycles"
max = 40000

[[goal]]
figure = "bench_stop_restart_word_errors"
max = 0

[[goal]]
figure = "bench_stkb_pause_cycles"
max = 0
