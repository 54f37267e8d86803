CTS_INPUTS = flow/config.mk flow/backend.mk flow/setup.tcl flow/clock_tree.tcl flow/cts.tcl flow/level_tree.tcl \
  flow/cts_repair.tcl flow/stage_timing.tcl $(FLOW_SDC)
ROUTE_INPUTS = flow/config.mk flow/backend.mk flow/route.tcl flow/antennas.tcl flow/stage_timing.tcl
FINISH_INPUTS = flow/config.mk flow/backend.mk flow/final_timing.tcl $(FILL_LYT)
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl flow/eco_balance.tcl flow/eco_scan_clock.tcl flow/clock_tree.tcl flow/eco_lengths.tcl flow/eco_timing.tcl flow/extract.tcl flow/setup.tcl \
  flow/stage_timing.tcl flow/eco_electrical.tcl flow/backend_targets.mk $(FLOW_SDC)
ECO_RESULTS := $(WORK)/results/sky130hd/$(DESIGN)/$(VARIANT)_eco
ECO_REPORTS := $(WORK)/reports/sky130hd/$(DESIGN)/$(VARIANT)_eco
ORFS_ECO := $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(VARIANT)_eco,$(ORFS))
FILL_LYT := $(BUILD)/flow/platform/sky130hd.lyt
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
CLOCK_ODB ?= $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb \
  $(ECO_RESULTS)/6_final.odb))
CLOCK_REPORT = ODB=$(CLOCK_ODB) MACRO_LIBS="$(SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
  SPEF=$(if $(findstring 6_final,$(CLOCK_ODB)),$(wildcard $(dir $(CLOCK_ODB))6_final.spef))

.PHONY: cts route finish eco route-image clock-report clock-report-fault check-eco-lengths

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(STAMPS)/place,$(RESULTS)/4_cts.odb,$(ORFS) do-cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(STAMPS)/cts,$(RESULTS)/5_route.odb,$(ORFS) do-route)

finish: route $(FILL_LYT)
	$(call run_stage,finish,$(FINISH_INPUTS),$(STAMPS)/route,$(RESULTS)/6_final.gds,$(ORFS) do-finish && $(ORFS) do-gds)

# The last repairs on the routed database, in a flow variant of their own, which the flow's
# finishing steps then take to GDS. Each round extracts its input as sign-off does and repairs on
# it. The repairs size new buffers on wire-load estimates (EST-0027), and the routes they change
# are only seen in the next round's extraction, so a second round takes what the first left. The
# last round (flow/eco_electrical.tcl) only sizes the drivers of nets near their slew and
# capacitance limits on the second round's extraction and repairs hold.
ECO_ROUNDS := 1 2 3
ECO_FINAL_ROUND := 3
eco: finish
	$(call run_stage,eco,$(ECO_INPUTS),$(STAMPS)/finish,$(ECO_RESULTS)/6_final.gds,\
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
	  input=$(RESULTS)/5_route.odb && \
	  for round in $(ECO_ROUNDS); do \
	    mkdir -p $(ECO_REPORTS)/round$$round && \
	    for corner in ss_100C_1v60:max ff_n40C_1v95:min; do \
	      ODB=$$input OUT_SPEF=$(ECO_RESULTS)/eco_in$$round.$${corner%:*}.spef \
	        EXT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$${corner#*:}.calibre \
	        $(OPENROAD) -no_splash flow/extract.tcl > $(ECO_REPORTS)/round$$round/extract_in.$${corner%:*}.log 2>&1 || exit 1; \
	    done && \
	    ECO_FINAL=$$([ $$round -eq $(ECO_FINAL_ROUND) ] && echo 1 || echo 0) \
	    ODB=$$input OUT_ODB=$(ECO_RESULTS)/5_route_round$$round.unrouted.odb OUT_SDC=$(ECO_RESULTS)/5_route.sdc \
	      SLOW_SPEF=$(ECO_RESULTS)/eco_in$$round.ss_100C_1v60.spef FAST_SPEF=$(ECO_RESULTS)/eco_in$$round.ff_n40C_1v95.spef \
	      REPORTS_DIR=$(ECO_REPORTS)/round$$round FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	      SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	      $(OPENROAD) -no_splash flow/eco.tcl > $(ECO_REPORTS)/round$$round/eco.log 2>&1 || exit 1; \
	    rm -f $(ECO_REPORTS)/round$$round/6_eco_access_pins.txt; \
	    for attempt in 1 2 3 4 5; do \
	      ODB=$(ECO_RESULTS)/5_route_round$$round.unrouted.odb OUT_ODB=$(ECO_RESULTS)/5_route_round$$round.odb \
	        REPORTS_DIR=$(ECO_REPORTS)/round$$round LOG_FILE=$(ECO_REPORTS)/round$$round/eco_route$$attempt.log \
	        FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	        $(OPENROAD) -no_splash flow/eco_route.tcl > $(ECO_REPORTS)/round$$round/eco_route$$attempt.log 2>&1; \
	      status=$$?; \
	      [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -eq 0 ] || exit 1; \
	    grep -h -A12 "^net lengths" $(ECO_REPORTS)/round$$round/eco_route$$attempt.log; \
	    grep -h "^detour:" $(ECO_REPORTS)/round$$round/eco_route$$attempt.log; \
	    grep -h "^6_eco" $(ECO_REPORTS)/round$$round/6_eco_before_timing.txt; \
	    input=$(ECO_RESULTS)/5_route_round$$round.odb; \
	  done && \
	  cp $$input $(ECO_RESULTS)/5_route.odb && \
	  cat $(ECO_REPORTS)/round*/6_eco_grown.txt > $(ECO_REPORTS)/6_eco_grown.txt && \
	  for corner in ss_100C_1v60:max ff_n40C_1v95:min; do \
	    ODB=$(ECO_RESULTS)/5_route.odb OUT_SPEF=$(ECO_RESULTS)/eco_out.$${corner%:*}.spef \
	      EXT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$${corner#*:}.calibre \
	      $(OPENROAD) -no_splash flow/extract.tcl > $(ECO_REPORTS)/extract_out.$${corner%:*}.log 2>&1 || exit 1; \
	  done && \
	  ODB=$(ECO_RESULTS)/5_route.odb SDC=$(abspath $(FLOW_SDC)) STAGE=6_eco_after REPORTS_DIR=$(ECO_REPORTS) \
	    SLOW_SPEF=$(ECO_RESULTS)/eco_out.ss_100C_1v60.spef FAST_SPEF=$(ECO_RESULTS)/eco_out.ff_n40C_1v95.spef \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(OPENROAD) -no_splash flow/eco_timing.tcl > $(ECO_REPORTS)/eco_timing.log 2>&1 && \
	  grep -h "^6_eco" $(ECO_REPORTS)/eco_timing.log && \
	  $(ORFS_ECO) do-finish && $(ORFS_ECO) do-gds)

# Fill comes out of the DEF as met1.FILL to met5.FILL, which the platform's .lyt maps to no
# layer of the kit. The copy maps them to the metal fill layers that the PDK's Magic rules read.
$(FILL_LYT): $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed "s|'via.pin : 68/58')|'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')|" $< > $@
	grep -q "met5.FILL : 59/28" $@

# insertion delay, skew and clock-path slew of every tree, one corner and mode a session
clock-report:
	@test -n "$(CLOCK_ODB)" || { echo "clock-report: no database with a clock tree in $(RESULTS)"; exit 1; }
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in func shift; do \
	    $(CLOCK_REPORT) CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc \
	      $(OPENROAD) -no_splash flow/clock_report.tcl 2>&1 | grep -v '^\[INFO' | tee $(REPORTS)/clock_$${corner}_$$mode.txt \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# The report must fail on a damaged tree, at the typical corner where the trees pass, and on a
# clock-path slew limit that no tree meets.
clock-report-fault:
	@test -n "$(CLOCK_ODB)" || { echo "clock-report-fault: no database with a clock tree in $(RESULTS)"; exit 1; }
	ODB=$(CLOCK_ODB) DAMAGED=$(RESULTS)/clock_damaged.odb $(OPENROAD) -no_splash tests/cases/damage_clock_tree.tcl
	@if $(CLOCK_REPORT) ODB=$(RESULTS)/clock_damaged.odb CORNER=tt_025C_1v80 MODE=func SDC=constraints/func.sdc \
	  $(OPENROAD) -no_splash flow/clock_report.tcl > $(REPORTS)/clock_fault_tree.txt 2>&1; then \
	  echo "clock_report passed a damaged tree"; exit 1; \
	fi
	@grep "FAIL.*reached by no clock" $(REPORTS)/clock_fault_tree.txt
	@grep "FAIL stka_clk skew" $(REPORTS)/clock_fault_tree.txt
	@if $(CLOCK_REPORT) CLOCK_SLEW_LIMIT=0.05 CORNER=tt_025C_1v80 MODE=func SDC=constraints/func.sdc \
	  $(OPENROAD) -no_splash flow/clock_report.tcl > $(REPORTS)/clock_fault_slew.txt 2>&1; then \
	  echo "clock_report passed a 50 ps clock-path slew limit"; exit 1; \
	fi
	@grep "FAIL.*slew" $(REPORTS)/clock_fault_slew.txt

# clock wires over the routed layout
route-image: finish
	ODB=$(RESULTS)/6_final.odb PNG=$(REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash flow/route_image.tcl

# nets that the repair stage left at over twice their routed length, listed by flow/eco.tcl
check-eco-lengths:
	@test -f $(ECO_REPORTS)/6_eco_grown.txt || { echo "check-eco-lengths: no list of grown nets in $(ECO_REPORTS)"; exit 1; }
	@if [ -s $(ECO_REPORTS)/6_eco_grown.txt ]; then \
	  echo "check-eco-lengths: FAIL, nets at over twice their length:"; cat $(ECO_REPORTS)/6_eco_grown.txt; exit 1; \
	else echo "check-eco-lengths: PASS"; fi
