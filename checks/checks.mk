PDK_ROOT ?= /opt/pdk
RESULTS ?= $(abspath build/flow/results/sky130hd/chafer_nbr/base)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

CHECKS := $(or $(BUILD),build)/checks
CHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
CHECK_SRAM_MODEL := $(CHECKS)/kit/$(CHECK_SRAM).v
CHECK_MODELS := $(CHECK_CELLS)/primitives.v $(CHECK_CELLS)/sky130_fd_sc_hd.v $(CHECK_SRAM_MODEL)
CHECK_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
CHECK_OPENROAD := openroad -no_init -exit
# the layout stage whose netlist the scan and four-state checks read
CHECK_STAGE ?= 3_place
CHECK_ODB ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_PLACE_NETLIST := $(CHECKS)/chafer_nbr_$(CHECK_STAGE).v
CHECK_LENGTHS := $(CHECKS)/scan/lengths.txt

.PHONY: check-xprop check-xprop-rtl check-xprop-synth check-xprop-place check-xprop-fault
.PHONY: check-scan check-scan-fault

# The kit's SRAM model uses its memory before declaring it, which Icarus
# cannot bind. The run-time copy declares it first and drops the message
# that the model prints at every access.
$(CHECK_SRAM_MODEL): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(CHECK_SRAM).v
	@mkdir -p $(@D)
	awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next } { print } /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' $< \
	  | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > $@.tmp
	@grep -q "^  reg \[DATA_WIDTH-1:0\] mem " $@.tmp || { echo "$(CHECK_SRAM) model not as expected"; exit 1; }
	@mv $@.tmp $@

$(CHECK_PLACE_NETLIST): $(CHECK_ODB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@.tmp $(CHECK_OPENROAD) checks/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1
	@mv $@.tmp $@

# Shell steps that build and run a bench and print its log. They end with a
# zero status only when the run ends on its own PASS line.
# $(1) bench top, $(2) run folder and name, $(3) sources, $(4) run options, $(5) verdict line
check_simulate = mkdir -p $(dir $(2)) && \
  { $(CHECK_IVERILOG) -s $(1) -o $(2).vvp $(3) $(CHECK_MODELS) > $(2).build.log 2>&1 \
    || { grep -v "sorry: constant selects" $(2).build.log; false; }; } && \
  { status=0; timeout 3600 vvp -n $(2).vvp $(4) > $(2).log 2>&1 || status=$$?; \
    grep -v '\$$finish called' $(2).log; \
    [ $$status -eq 0 ] && grep -q "^$(5)" $(2).log; }

# four-state reset simulation
check_xprop_run = $(call check_simulate,nbr_xprop_tb,$(CHECKS)/xprop/$(1),checks/xprop_tb.sv $(2),,XPROP PASS)

check-xprop: check-xprop-rtl check-xprop-synth check-xprop-place

check-xprop-rtl: $(CHECK_SRAM_MODEL)
	@$(call check_xprop_run,rtl,$(RTL_FILES)) && echo "check-xprop rtl: PASS" || { echo "check-xprop rtl: FAIL"; exit 1; }

check-xprop-synth: $(RESULTS)/1_2_yosys.v $(CHECK_SRAM_MODEL)
	@$(call check_xprop_run,synth,$<) && echo "check-xprop synth: PASS" || { echo "check-xprop synth: FAIL"; exit 1; }

check-xprop-place: $(CHECK_PLACE_NETLIST) $(CHECK_SRAM_MODEL)
	@$(call check_xprop_run,$(CHECK_STAGE),$<) && echo "check-xprop $(CHECK_STAGE): PASS" || { echo "check-xprop $(CHECK_STAGE): FAIL"; exit 1; }

# The bad RTL must fail the check on an unknown output; the target fails if it passes.
CHECK_XPROP_BAD ?= tests/cases/framer_credit_no_reset.sed
CHECK_FAULT_RTL := $(CHECKS)/xprop/fault_rtl
CHECK_FAULT_FILES := $(addprefix $(CHECK_FAULT_RTL)/,$(notdir $(RTL_FILES)))

check-xprop-fault: $(CHECK_SRAM_MODEL)
	@rm -rf $(CHECK_FAULT_RTL)
	@mkdir -p $(CHECK_FAULT_RTL)
	@cp $(RTL_FILES) $(CHECK_FAULT_RTL)/
	@echo "bad input: $(CHECK_XPROP_BAD) on a copy of the RTL"
	@sed -i -f $(CHECK_XPROP_BAD) $(CHECK_FAULT_FILES)
	@[ "$$(cat $(RTL_FILES) | md5sum)" != "$$(cat $(CHECK_FAULT_FILES) | md5sum)" ] \
	  || { echo "the bad input changed nothing"; exit 1; }
	@! { $(call check_xprop_run,fault,$(CHECK_FAULT_FILES)); } \
	  || { echo "check-xprop-fault: FAIL (the check passed the bad RTL)"; exit 1; }
	@grep -q "XPROP FAIL: .* unknown control output" $(CHECKS)/xprop/fault.log \
	  || { echo "check-xprop-fault: FAIL (the bad RTL did not reach a verdict)"; exit 1; }
	@echo "check-xprop-fault: PASS (the check fails on the bad RTL)"

# scan shift simulation
check_shift_run = $(call check_simulate,nbr_scan_tb,$(CHECKS)/scan/$(1),checks/scan_tb.sv $(2),+lengths=$(CHECK_LENGTHS),SCAN PASS)

# Chain lengths come from the chain file and are checked against the placed
# database. The list is written even when that check fails, for the shift run.
check_scan_lengths = mkdir -p $(CHECKS)/scan && rm -f $(CHECK_LENGTHS) && \
  { status=0; ODB=$(CHECK_ODB) CHAINS=$(RESULTS)/scan_chains.txt LENGTHS=$(CHECK_LENGTHS) \
      $(CHECK_OPENROAD) checks/scan_lengths.tcl > $(CHECKS)/scan/lengths.log 2>&1 || status=1; \
    grep -E "^chain|^  chain|^SCAN|chains in|ERROR" $(CHECKS)/scan/lengths.log; \
    [ $$status -eq 0 ] && [ -s $(CHECK_LENGTHS) ]; }

# The verdict has a name of its own: the steps set "status" in the same shell, and a passing
# shift run once overwrote a failed length check with 0.
check-scan: $(CHECK_ODB) $(RESULTS)/scan_chains.txt $(CHECK_PLACE_NETLIST) $(CHECK_SRAM_MODEL)
	@verdict=0; \
	$(check_scan_lengths) || verdict=1; \
	[ -s $(CHECK_LENGTHS) ] && { $(call check_shift_run,$(CHECK_STAGE),$(CHECK_PLACE_NETLIST)); } || verdict=1; \
	if [ $$verdict -eq 0 ]; then echo "check-scan: PASS"; else echo "check-scan: FAIL"; exit 1; fi

# The cut netlist must fail the shift run; the target fails if it passes.
CHECK_SCAN_BAD ?= tests/cases/scan_chain_cut.sed
CHECK_CUT_NETLIST := $(CHECKS)/scan/chafer_nbr_cut.v

check-scan-fault: $(CHECK_ODB) $(RESULTS)/scan_chains.txt $(CHECK_PLACE_NETLIST) $(CHECK_SRAM_MODEL)
	@$(check_scan_lengths) > /dev/null || true
	@test -s $(CHECK_LENGTHS) || { echo "check-scan-fault: FAIL (no chain lengths)"; exit 1; }
	@echo "bad input: $(CHECK_SCAN_BAD) on a copy of the placed netlist"
	@sed -f $(CHECK_SCAN_BAD) $(CHECK_PLACE_NETLIST) > $(CHECK_CUT_NETLIST)
	@! cmp -s $(CHECK_PLACE_NETLIST) $(CHECK_CUT_NETLIST) || { echo "the bad input changed nothing"; exit 1; }
	@! { $(call check_shift_run,cut,$(CHECK_CUT_NETLIST)); } \
	  || { echo "check-scan-fault: FAIL (the check passed the cut netlist)"; exit 1; }
	@grep -q "SCAN FAIL: 1 of 16 chains" $(CHECKS)/scan/cut.log \
	  || { echo "check-scan-fault: FAIL (the cut netlist did not fail exactly one chain)"; exit 1; }
	@echo "check-scan-fault: PASS (the check fails on the cut netlist)"
