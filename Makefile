SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT PYTHON_EXE

DESIGN := chafer_nbr
VARIANT ?= base
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

BUILD := build
KIT := $(BUILD)/flow/macros
WORK := $(abspath $(BUILD)/flow)
RESULTS := $(WORK)/results/sky130hd/$(DESIGN)/$(VARIANT)
REPORTS := $(WORK)/reports/sky130hd/$(DESIGN)/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)
OPENROAD := openroad -no_init -threads 8 -exit
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(abspath $(KIT)/$(SRAM)_TT_1p8V_25C.lib)
SLOW_LIBS = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
FAST_LIBS = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# RTL_FILES and FLOW_SDC can name other sources, and GEARBOX_DEPTH overrides the RTL's default.
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/flow.sdc
GEARBOX_DEPTH ?=

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  RTL_FILES="$(abspath $(RTL_FILES))" FLOW_SDC=$(abspath $(FLOW_SDC)) \
  $(if $(GEARBOX_DEPTH),GEARBOX_DEPTH=$(GEARBOX_DEPTH))

SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) flow/config.mk flow/synth.tcl $(KIT)/$(SRAM).lef $(KIT)/$(SRAM)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = flow/config.mk flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
GPLACE_INPUTS = flow/config.mk flow/setup.tcl flow/domains.tcl flow/place_seed.tcl flow/place_bands.tcl flow/reset_tree.tcl \
  flow/clock_tree.tcl flow/scan_stitch.tcl
PLACE_INPUTS = flow/config.mk flow/setup.tcl flow/legalize.tcl

# A stage runs again when the hash of its inputs differs from its stamp.
# $(1) stage, $(2) hashed files, $(3) stamp of the stage before, $(4) product, $(5) recipe
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(2); cat $(3) /dev/null; echo "$(GEARBOX_DEPTH) $(VARIANT)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  { $(5); } || exit 1; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: kit synth floorplan gplace place model timing image check-floorplan check-floorplan-fault check-flow signoff clean

# run-time copies of the SRAM views
kit: $(KIT)/$(SRAM).lef $(KIT)/$(SRAM)_TT_1p8V_25C.lib

# Input pins get a gate area, because the LEF has no antenna data and the
# router would otherwise leave long nets into the SRAM unprotected.
$(KIT)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(KIT)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The 0.04 ns limit on address and mask pins stops repair_design at ss.
# The SDC sets the limit that the flow repairs to.
$(KIT)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(KIT)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

synth: kit
	$(call run_stage,synth,$(SYNTH_INPUTS),,$(RESULTS)/1_synth.odb,$(ORFS) clean_synth && $(ORFS) synth)
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(call run_stage,floorplan,$(RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS),$(STAMPS)/synth,$(RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

# global placement, with the chains stitched and the reset tree built
gplace: floorplan
	$(call run_stage,gplace,$(GPLACE_INPUTS),$(STAMPS)/floorplan,$(RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# resize and detailed placement, from the globally placed database
place: gplace
	$(call run_stage,place,$(PLACE_INPUTS),$(STAMPS)/gplace,$(RESULTS)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

model:
	$(MAKE) -C model

# The flow checks read the database of CHECK_STAGE, or CHECK_ODB for a later database of the same
# floorplan, such as the final one. CI sets CHECK_STAGE=3_3_place_gp, which needs only global
# placement and whose standard cells are not yet legalized.
CHECK_STAGE ?= 3_place
CHECK_ODB ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_GLOBAL := $(filter 3_3_place_gp,$(CHECK_STAGE))
CHECK_PLACEMENT := $(if $(CHECK_GLOBAL),gplace,place)
CHECK_LEGALIZED := $(if $(CHECK_GLOBAL),0,1)

check-floorplan: $(CHECK_PLACEMENT)
	RESULTS_DIR=$(RESULTS) ODB=$(CHECK_ODB) SCAN_ORDER_FILE=$(RESULTS)/scan_chains.txt LEGALIZED=$(CHECK_LEGALIZED) \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_$(CHECK_STAGE).log

check-flow: $(CHECK_PLACEMENT)
	REPORTS_DIR=$(REPORTS) ODB=$(CHECK_ODB) SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LEGALIZED=$(CHECK_LEGALIZED) \
	  SLOW_LIB="$(SLOW_LIBS)" $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(REPORTS)/check_flow.log

# The damaged copy must fail the check on each of its faults, or the target fails.
check-floorplan-fault: $(CHECK_PLACEMENT)
	RESULTS_DIR=$(RESULTS) ODB=$(CHECK_ODB) DAMAGED=$(RESULTS)/$(CHECK_STAGE)_damaged.odb \
	  $(OPENROAD) tests/cases/damage_floorplan.tcl
	-RESULTS_DIR=$(RESULTS) ODB=$(RESULTS)/$(CHECK_STAGE)_damaged.odb SCAN_ORDER_FILE=$(RESULTS)/scan_chains.txt \
	  LEGALIZED=$(CHECK_LEGALIZED) $(OPENROAD) flow/check_floorplan.tcl > $(REPORTS)/check_floorplan_fault.log 2>&1
	@for rule in orientation top_offset sram_supplies pin_sides scan_connected band_stka1; do \
	  grep "^FAIL $$rule:" $(REPORTS)/check_floorplan_fault.log || \
	    { echo "check_floorplan missed the damage to $$rule"; exit 1; }; \
	done

# slack by path group and corner after global and after detailed placement
timing: place
	@for stage in 3_3_place_gp 3_5_place_dp; do \
	  echo "$$stage"; \
	  ODB=$(RESULTS)/$$stage.odb SDC=$(FLOW_SDC) PATHS=$(REPORTS)/$$stage.paths.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(OPENROAD) flow/report_timing.tcl 2>&1 | grep -v "^\[" | tee $(REPORTS)/$$stage.timing.txt; \
	done

# placement picture, cells in the colour of their floorplan group
image: place
	ODB=$(RESULTS)/3_place.odb BOXES=$(REPORTS)/3_place.boxes BY_GROUP=1 $(OPENROAD) flow/image.tcl
	$(PYTHON_EXE) flow/layout_image.py $(REPORTS)/3_place.boxes $(REPORTS)/3_place.png

# feed points of the grid for signoff/chafer_nbr.toml
power-sources: floorplan
	ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/power_sources.tcl 2>&1 | grep '^sources\.'

# continuous integration
# The function checks and the flow are judged apart, so that a failure in one
# still shows the other's result. The closing line counts both.
ci:
	@failed=0; passed=0; \
	for target in ci-function ci-flow; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); echo "$$target: passed"; \
	  else failed=$$((failed + 1)); echo "$$target: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/chafer_nbr.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-flow:
	bash .ci/flow.sh

# Full sign-off, outside CI: the layout to GDS with the last repairs, the hand-off views, the command, and the
# project's own checks on the final layout. Every step runs, and the target fails if one failed. The command's
# run writes its figures to runs/signoff.csv, against which a later run of the same layout, such as the
# release run, is compared.
SIGNOFF_STEPS := check-floorplan clock-report check-scan check-scan-fault check-xprop check-xprop-fault \
  check-handoff check-handoff-fault check-eco-lengths

# A flow variant is signed off on its own databases, and its figures are not recorded.
SIGNOFF_VARIANT = $(if $(filter base,$(VARIANT)),--record,-D results=$(RESULTS) -D final=$(ECO_RESULTS))

signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory handoff || { echo "handoff: FAILED"; status=1; }; \
	signoff run signoff/chafer_nbr.toml $(SIGNOFF_VARIANT) --out $(BUILD)/signoff/chafer_nbr || { echo "signoff run: FAILED"; status=1; }; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step CHECK_STAGE=6_final CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
	    || { echo "$$step: FAILED"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/checks

include checks/checks.mk
include flow/backend_targets.mk
include flow/handoff.mk
