FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR := $(ROOT_DIR)/build/flow/macros

export DESIGN_NAME = chafer_nbr
export PLATFORM = sky130hd
export NUM_CORES = 8

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# sources
RTL_FILES ?= $(sort $(wildcard $(ROOT_DIR)/rtl/*.sv))
FLOW_SDC ?= $(ROOT_DIR)/constraints/flow.sdc
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# macro views
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
# The SRAM has a typical view only. It is loaded in both corners and derated in the SDC.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
override export LIB_FILES = $(SLOW_LIB_FILES)
export HOLD_SLACK_MARGIN = 0.05
# The flow's estimates and its extraction read lighter than sign-off's max calibre rules: the
# last setup miss read +0.137 ns in the flow and -0.033 ns at sign-off, and the flow found 270
# slew violations where sign-off counted 810. Repairs before the routed database work to these
# margins for that reason.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 16384
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS = 4
# abc reads this in picoseconds. Left to the flow, it would take the SDC's 12.5 as 12.5 ps.
export ABC_CLOCK_PERIOD_IN_PS = 10000
ifneq ($(GEARBOX_DEPTH),)
export VERILOG_TOP_PARAMS = GEARBOX_DEPTH $(GEARBOX_DEPTH)
endif

# floorplan
# The core is 1.3 wide by 1 tall and sized for 45% at the first placement
# (6218 sites by 809 rows). The flow snaps the core's lower edge up to whole
# rows (16.32 um), so the SRAM rows are placed against the router's grid, which
# starts at the die origin.
export DIE_AREA = 0 0 2887.88 2228.08
export CORE_AREA = 13.8 13.8 2874.08 2214.28
# Repair at the floorplan has only wire-load estimates to work from, and it looped
# for minutes on the unbuffered reset fan-out. It is left to placement.
do-2_1_floorplan: export SETUP_SLACK_MARGIN = -100
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement repairs the design when overflow first falls below its threshold. With
# the registers held in their bands, the initial placement is already below it, and that repair
# on overlapping cells had not finished after 30 minutes. Repair waits for the resize step.
export GPL_TIMING_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_seed.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_bands.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl
# A buffer tree on scan_en after global placement takes the resize step from about 50 minutes
# to 2 (run record Resize step). The flow variant builder leaves scan_en to repair, as releases
# 1.0 to 1.2 did.
ifneq ($(filter builder builder_eco,$(FLOW_VARIANT)),)
export SCAN_ENABLE_TREE = 0
else
export SCAN_ENABLE_TREE = 1
endif
export SCAN_ORDER_FILE = $(RESULTS_DIR)/scan_chains.txt
include $(FLOW_DIR)/backend.mk
