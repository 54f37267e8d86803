HANDOFF ?= $(BUILD)/handoff
HANDOFF_ODB := $(ECO_RESULTS)/6_final.odb
HANDOFF_THREADS ?= 8
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_LOGS = $(HANDOFF)/log
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

# extraction rules of each corner
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre

HANDOFF_ABSTRACT := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v .pg.v)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_ABSTRACT) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

# $(1) log name, $(2) environment of the session
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(HANDOFF_ODB) OUT=$(HANDOFF) $(2) $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

.PHONY: handoff check-handoff check-handoff-fault

handoff: $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF_FILES)

$(HANDOFF)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract and netlists
$(HANDOFF_ABSTRACT) &: $(HANDOFF_ODB) flow/handoff.tcl
	$(call handoff_session,abstract,VIEWS=abstract)

# parasitics, one corner a session
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_ODB) flow/handoff.tcl
	$(call handoff_session,parasitics_$*,VIEWS=parasitics CORNER=$* RC_RULES=$(call HANDOFF_RC_RULES,$*))

# Timing models are written from the SDC without its driving cell, because
# write_timing_model would count the driver's delay into every arc.
$(HANDOFF)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@[ $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 ] || { echo "$<: expected exactly one set_driving_cell"; exit 1; }

# timing models, one mode and corner a session
# $(1) mode, $(2) corner
define handoff_liberty
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib: $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF)/model/$(1).sdc $(HANDOFF_ODB) flow/handoff.tcl $(SRAM_LIB)
	$$(call handoff_session,$(1)_$(2),VIEWS=timing MODE=$(1) CORNER=$(2) SDC=$(HANDOFF)/model/$(1).sdc \
	  SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)")
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(mode),$(corner)))))

# Each mode's SDC for integration is the block's own, driving cell included,
# written after reading at the slow corner with the port budgets resolved to
# reference pins, so that it reads without the sign-off scripts.
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef $(HANDOFF_ODB) flow/handoff.tcl
	$(call handoff_session,constraints_$*,VIEWS=constraints MODE=$* CORNER=ss_100C_1v60 SDC=$< \
	  SPEF=$(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)")

# checks of the views
# The models leave out the SDC's derates and lump each output's wire into its
# pin capacitance, so they are compared with the flat block timed without
# derates. Inputs match within a picosecond. Output arcs count the port wire
# as a lumped load and come out up to 0.125 ns late at ss.
HANDOFF_CHECKS = $(HANDOFF)/check
HANDOFF_INPUT_TOLERANCE := 0.01
HANDOFF_OUTPUT_TOLERANCE := 0.15
HANDOFF_CHECK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_CLOCK_PORTS := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
HANDOFF_PORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(mode)_$(corner).ports))

# Shell steps that run one check and print its verdict and faults. They end
# with a zero status only when the check ends on its own PASS line.
# $(1) tool, $(2) script, $(3) log, $(4) verdict word, $(5) environment
handoff_check = { mkdir -p $(HANDOFF_CHECKS); check_status=0; \
  $(5) $(1) $(2) > $(3) 2>&1 || check_status=$$?; \
  grep -E "^(FAIL|$(4)|[A-Za-z_0-9]+:)" $(3) | grep -v "^\[" || true; \
  [ $$check_status -eq 0 ] && grep -q "^$(4) PASS" $(3); }

check_lef = $(call handoff_check,$(HANDOFF_CHECK_OPENROAD),checks/handoff_lef.tcl,$(2),LEF,ODB=$(HANDOFF_ODB) LEF=$(1))
check_netlist = $(call handoff_check,$(HANDOFF_CHECK_OPENROAD),checks/handoff_netlist.tcl,$(3),NETLIST,\
  ODB=$(HANDOFF_ODB) NETLIST=$(1) POWER_AWARE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS=$(abspath $(KIT)/$(SRAM).lef))
# $(1) model, $(2) mode, $(3) corner, $(4) log
check_liberty = $(call handoff_check,sta -no_splash -exit,checks/handoff_liberty.tcl,$(4),LIBERTY,\
  LIB=$(1) PORTS=$(HANDOFF_CHECKS)/$(2)_$(3).ports SDC=$(HANDOFF)/model/$(2).sdc WORK=$(dir $(4)) \
  INPUT_TOLERANCE=$(HANDOFF_INPUT_TOLERANCE) OUTPUT_TOLERANCE=$(HANDOFF_OUTPUT_TOLERANCE))

# flat timing at the ports, one mode and corner a session
# $(1) mode, $(2) corner
define handoff_ports
$(HANDOFF_CHECKS)/$(1)_$(2).ports: $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF)/model/$(1).sdc $(HANDOFF_ODB) checks/handoff_ports.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef SDC=$(HANDOFF)/model/$(1).sdc OUT=$$@.tmp \
	  CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" \
	  LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)" \
	  $(HANDOFF_CHECK_OPENROAD) checks/handoff_ports.tcl > $(HANDOFF_CHECKS)/$(1)_$(2).ports.log 2>&1 \
	  || { grep -E "ERROR|Error" $(HANDOFF_CHECKS)/$(1)_$(2).ports.log; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_ports,$(mode),$(corner)))))

# Every check runs, and the target fails if one failed.
check-handoff: handoff $(HANDOFF_PORTS)
	@status=0; \
	cmp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds && echo "GDS PASS" || { echo "GDS FAIL: not the final database's GDS"; status=1; }; \
	$(call check_lef,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECKS)/lef.log) || status=1; \
	$(call check_netlist,$(HANDOFF)/$(DESIGN).v,0,$(HANDOFF_CHECKS)/netlist.log) || status=1; \
	$(call check_netlist,$(HANDOFF)/$(DESIGN).pg.v,1,$(HANDOFF_CHECKS)/netlist_pg.log) || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call check_liberty,$(HANDOFF)/$(DESIGN)_$${mode}_$${corner}.lib,$${mode},$${corner},$(HANDOFF_CHECKS)/liberty_$${mode}_$${corner}.log) \
	      || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff: PASS"; else echo "check-handoff: FAIL"; exit 1; fi

# Damaged copies of the abstract, the netlist and the func model at ss must
# fail their checks with the expected faults, or the target fails.
HANDOFF_FAULTS = $(HANDOFF)/fault

check-handoff-fault: handoff $(HANDOFF_CHECKS)/func_ss_100C_1v60.ports
	@mkdir -p $(HANDOFF_FAULTS)
	@status=0; \
	echo "bad input: the abstract with ch_rx_valid on met4, die0_rb_n on the east edge and met2 open"; \
	tclsh checks/handoff_damage.tcl lef $(HANDOFF)/$(DESIGN).lef $(HANDOFF_FAULTS)/$(DESIGN).lef || exit 1; \
	if $(call check_lef,$(HANDOFF_FAULTS)/$(DESIGN).lef,$(HANDOFF_FAULTS)/lef.log); then \
	  echo "check-handoff-fault: the LEF check passed the damaged abstract"; status=1; fi; \
	for fault in "pin ch_rx_valid: layer met4" "pin die0_rb_n: edge 'east'" "met2 is not blocked"; do \
	  grep -q "^FAIL $$fault" $(HANDOFF_FAULTS)/lef.log || { echo "check-handoff-fault: LEF check missed '$$fault'"; status=1; }; \
	done; \
	echo "bad input: the netlist without its first logic cell"; \
	tclsh checks/handoff_damage.tcl netlist $(HANDOFF)/$(DESIGN).v $(HANDOFF_FAULTS)/$(DESIGN).v || exit 1; \
	if $(call check_netlist,$(HANDOFF_FAULTS)/$(DESIGN).v,0,$(HANDOFF_FAULTS)/netlist.log); then \
	  echo "check-handoff-fault: the netlist check passed the damaged netlist"; status=1; fi; \
	grep -q "^FAIL instances: " $(HANDOFF_FAULTS)/netlist.log \
	  || { echo "check-handoff-fault: netlist check missed the removed cell"; status=1; }; \
	echo "bad input: the func model at ss with ch_tx_valid 0.5 ns late and no setup arc on ch_rx_valid"; \
	tclsh checks/handoff_damage.tcl liberty $(HANDOFF)/$(DESIGN)_func_ss_100C_1v60.lib \
	  $(HANDOFF_FAULTS)/$(DESIGN)_func_ss_100C_1v60.lib || exit 1; \
	if $(call check_liberty,$(HANDOFF_FAULTS)/$(DESIGN)_func_ss_100C_1v60.lib,func,ss_100C_1v60,$(HANDOFF_FAULTS)/liberty.log); then \
	  echo "check-handoff-fault: the Liberty check passed the damaged model"; status=1; fi; \
	for fault in "ch_tx_valid max against core_clk" "ch_rx_valid max: no arc"; do \
	  grep -q "^FAIL $$fault" $(HANDOFF_FAULTS)/liberty.log || { echo "check-handoff-fault: Liberty check missed '$$fault'"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff-fault: PASS (every check fails on its damaged view)"; \
	else echo "check-handoff-fault: FAIL"; exit 1; fi
