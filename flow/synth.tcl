source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# flatten and drop dead logic
yosys proc
flatten
opt_expr
opt_clean
opt_dff -nodffe -nosdff
opt_clean -purge

# Equal registers in different lanes must stay apart, or one flop ends up
# driving every port across the macro field. keep stops opt_merge on them.
setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff t:\$dlatch

# generic synthesis
synth -top $::env(DESIGN_NAME) -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine:check {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# register names
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
opt -purge

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates ahead of flop mapping, test enable tied low until scan
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
