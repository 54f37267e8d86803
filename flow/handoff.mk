HANDOFF := $(BUILD)/handoff
HANDOFF_ODB := $(ECO_RESULTS)/6_final.odb
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC_CORNER := ss_100C_1v60
HANDOFF_LIBERTY := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v .pg.v .spef)
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_VIEWS) $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
  $(HANDOFF_LIBERTY)
HANDOFF_RUN = ODB=$(HANDOFF_ODB) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(HANDOFF)

# $(1) log name, $(2) environment of the session
define handoff_session
	@mkdir -p $(HANDOFF) $(REPORTS)
	$(HANDOFF_RUN) $(2) $(OPENROAD) -no_splash flow/handoff.tcl > $(REPORTS)/handoff_$(1).log 2>&1 \
	  || { tail -20 $(REPORTS)/handoff_$(1).log; exit 1; }
endef

.PHONY: handoff

handoff: $(HANDOFF_ODB) $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF_FILES)

$(HANDOFF)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract, netlists and parasitics
# The flow's SPEF is copied where it exists and extracted from the routed database otherwise.
$(HANDOFF_VIEWS) &: $(HANDOFF_ODB) $(wildcard $(ECO_RESULTS)/6_final.spef) flow/handoff.tcl
	$(call handoff_session,abstract,VIEWS=abstract SPEF=$(wildcard $(ECO_RESULTS)/6_final.spef) \
	  LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)")

# timing models, one mode and corner a session
# With several corners loaded, the model of the fast corner is written with slow-corner delays.
# $(1) mode, $(2) corner
define handoff_liberty
	$(call handoff_session,$(1)_$(2),MODE=$(1) CORNER=$(2) SDC=constraints/$(1).sdc SPEF=$(HANDOFF)/$(DESIGN).spef \
	  LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)" \
	  SDC_OUT=$(if $(filter $(HANDOFF_SDC_CORNER),$(2)),$(HANDOFF)/$(DESIGN)_$(1).sdc))
endef
HANDOFF_TIMING_INPUTS = $(HANDOFF_ODB) $(HANDOFF)/$(DESIGN).spef flow/handoff.tcl $(SRAM_LIB)

$(HANDOFF)/$(DESIGN)_func_%.lib: $(HANDOFF_TIMING_INPUTS) constraints/func.sdc
	$(call handoff_liberty,func,$*)

$(HANDOFF)/$(DESIGN)_shift_%.lib: $(HANDOFF_TIMING_INPUTS) constraints/shift.sdc
	$(call handoff_liberty,shift,$*)

# constraints
# Each mode's SDC is written out by its slow-corner session with the port budgets resolved to
# reference pins, so that it reads without the sign-off scripts. That session writes the SDC
# ahead of the model, which keeps the model newer.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_TIMING_INPUTS) constraints/%.sdc
	$(call handoff_liberty,$*,$(HANDOFF_SDC_CORNER))

$(HANDOFF)/$(DESIGN)_func_$(HANDOFF_SDC_CORNER).lib: $(HANDOFF)/$(DESIGN)_func.sdc
$(HANDOFF)/$(DESIGN)_shift_$(HANDOFF_SDC_CORNER).lib: $(HANDOFF)/$(DESIGN)_shift.sdc
