# clock tree
# Timing is repaired in POST_CTS_TCL, after the SDC is read again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(FLOW_SDC)

# trees by levels
# The core and stack trees are built by script above their gates and twins, as the design
# specification gives them (Trees by levels): each level's load in pF and span in um, the top
# buffers' load, the trunk's longest segment in um, the pad cell, and the registers that a gate or
# twin drives, at most so many within a span in um. The core tree's delay cells go in front of
# gates and twins more than the trim window ahead of its latest register. Copies of a gate share
# its enable, so electrical repair runs once the trees stand. The flow variant builder leaves the
# core and stack trees to the tree builder, as releases 1.0 to 1.2 did.
ifneq ($(filter builder builder_eco,$(FLOW_VARIANT)),)
export CLOCK_LEVEL_PORTS =
export CORE_TRIM_WINDOW = 0.4
export TREE_REPAIR_DESIGN = 0
else
export CLOCK_LEVEL_PORTS = core_clk stka_clk stkb_clk
export CORE_TRIM_WINDOW = 0.1
export TREE_REPAIR_DESIGN = 1
endif
export TREE_LEVELS = 0.25 500
export TREE_TOP_CAP = 0.3
export TREE_TRUNK_SEGMENT = 1200
export TREE_PAD_CELL = sky130_fd_sc_hd__clkdlybuf4s15_2
export TREE_GATE_SINKS = 8
export TREE_GATE_SPAN = 60

# global route
# The stock antenna repair runs without a ratio margin, so it is skipped for the one in POST_GLOBAL_ROUTE_TCL.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# final report on the extracted layout
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# fill and GDS
# The platform's .lyt streams DEF fill to no layer of the kit, so the GDS is written with a
# run-time copy that maps it to the metal fill layers.
export USE_FILL = 1
override export KLAYOUT_TECH_FILE = $(ROOT_DIR)/build/flow/platform/sky130hd.lyt

# Where an input selects the clock ahead of a -reference_pin, as test_mode does at the clock
# muxes, report_checks -from never ends, so the stock metrics are left out after placement.
do-4_1_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-6_1_fill do-6_report: export SKIP_REPORT_METRICS = 1
