include tools/simulation.mk

SCAN_BUILD := $(BUILD_ROOT)/scan_sim
SCAN_DIR := $(CURDIR)/tests/scan
FOUR_STATE_DIR := $(CURDIR)/tests/four_state
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SIM_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(MACROS_$(PART)) $(MACROS_$(TOP)),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
SIM_CELL_FILES := +define+FUNCTIONAL $(SIM_CELL_MODELS)
SCAN_SIM_OPTIONS = $(SIM_NETLIST_OPTIONS) +seed=$(SIM_SEED)

# newer of the final and the routed database of a level
routed_database = $(firstword $(shell ls -t $(call PNR_RESULTS,$(1))/6_final.odb $(call PNR_RESULTS,$(1))/5_route.odb 2>/dev/null))
stitch_log = $(BUILD_ROOT)/$(1)/logs/ihp-sg13g2/$(1)/base/3_3_place_gp.log

# $(call sim_verdict,NAME,LOG,PASS_LINE): the run's errors and one verdict
# line; a run that ends without its pass line fails
define sim_verdict
	grep -E '^(ERROR|FATAL|error)' $(2) | head -20; \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then echo "$(1): PASS"; \
	else tail -5 $(2); echo "$(1): FAIL (see $(2))"; exit 1; fi
endef

# netlists of the routed databases, and the chains traced through them
.PHONY: scan-chains
scan-chains:
	@rm -rf $(SCAN_BUILD)/chains && mkdir -p $(SCAN_BUILD)/chains $(SCAN_BUILD)/logs
	@test -n "$(call routed_database,$(PART))" || (echo "scan-shift: FAIL (no routed database of $(PART))"; exit 1)
	@test -n "$(call routed_database,$(TOP))" || (echo "scan-shift: FAIL (no routed database of $(TOP))"; exit 1)
	@NETLIST_DB=$(call routed_database,$(PART)) NETLIST_FILE=$(SCAN_BUILD)/chains/$(PART).v \
	  $(call pnr_script,scan_sim,$(SCAN_DIR)/write_netlist.tcl,netlist_$(PART))
	@NETLIST_DB=$(call routed_database,$(TOP)) NETLIST_FILE=$(SCAN_BUILD)/chains/$(TOP).v \
	  $(call pnr_script,scan_sim,$(SCAN_DIR)/write_netlist.tcl,netlist_$(TOP))
	@$(PYTHON) $(SCAN_DIR)/scan_chains.py --top $(TOP) \
	  --netlist $(SCAN_BUILD)/chains/$(TOP).v --netlist $(SCAN_BUILD)/chains/$(PART).v \
	  $(foreach model,$(filter-out %_udp.v %_behavioral_bm_bist.v,$(SIM_CELL_MODELS)),--cells $(model)) \
	  --stitched $(PART)=$(call stitch_log,$(PART)) --stitched $(TOP)=$(call stitch_log,$(TOP)) \
	  --chains $(SCAN_BUILD)/chains/chains.txt --include $(SCAN_BUILD)/chains/scan_chains.svh \
	  > $(SCAN_BUILD)/logs/chains.log 2>&1 || (cat $(SCAN_BUILD)/logs/chains.log; echo "scan-shift: FAIL (chains)"; exit 1)
	@grep -E '^rdo_' $(SCAN_BUILD)/logs/chains.log

# Every chain of the top and of the four partitions' netlists is shifted at
# its phase through a walking and two random loads and two captures.
.PHONY: scan-shift
scan-shift: scan-chains
	@printf '%s\n' $(SIM_CELL_FILES) +incdir+$(SCAN_BUILD)/chains \
	  $(SCAN_BUILD)/chains/$(PART).v $(SCAN_BUILD)/chains/$(TOP).v $(SCAN_DIR)/scan_shift_tb.sv \
	  > $(SCAN_BUILD)/scan_shift.f
	@$(call simulate,$(SCAN_BUILD)/scan_shift.f,scan_shift_tb,$(SCAN_BUILD)/logs/scan_shift.log,$(SCAN_SIM_OPTIONS)); \
	status=$$?; \
	grep -E '^(capture|scan shift)' $(SCAN_BUILD)/logs/scan_shift.log; \
	$(call sim_verdict,scan-shift,$(SCAN_BUILD)/logs/scan_shift.log,SCAN SHIFT PASS)

# The bench must reject copies of the netlists with one scan fault each,
# run against the chains of the unbroken netlists.
SCAN_FAULTS := swap enable

.PHONY: scan-shift-bad
scan-shift-bad: scan-chains
	@rejected=0; \
	for fault in $(SCAN_FAULTS); do \
	  work=$(SCAN_BUILD)/bad_$$fault; rm -rf $$work; \
	  $(PYTHON) $(SCAN_DIR)/break_netlist.py --kind $$fault --chains $(SCAN_BUILD)/chains/chains.txt \
	    --netlist $(SCAN_BUILD)/chains/$(PART).v --netlist $(SCAN_BUILD)/chains/$(TOP).v --out $$work || exit 1; \
	  printf '%s\n' $(SIM_CELL_FILES) +incdir+$(SCAN_BUILD)/chains \
	    $$work/$(PART).v $$work/$(TOP).v $(SCAN_DIR)/scan_shift_tb.sv > $$work/scan_shift.f; \
	  $(call simulate,$$work/scan_shift.f,scan_shift_tb,$$work/scan_shift.log,$(SCAN_SIM_OPTIONS)); \
	  if grep -q '^SCAN SHIFT FAIL' $$work/scan_shift.log; then \
	    echo "$$fault: rejected"; grep -m 3 '^ERROR' $$work/scan_shift.log; rejected=$$((rejected + 1)); \
	  else echo "$$fault: not rejected (see $$work/scan_shift.log)"; fi; \
	done; \
	if [ $$rejected -eq $(words $(SCAN_FAULTS)) ]; then echo "scan-shift-bad: PASS"; \
	else echo "scan-shift-bad: FAIL"; exit 1; fi

# The top's RTL from an unknown state: resets at their minimum length, then
# crossings, accepts and APB accesses, with a core and an APB reset alone in
# mid-traffic.
.PHONY: four-state
four-state:
	@mkdir -p $(SCAN_BUILD)/logs
	@printf '%s\n' $(SIM_CELL_FILES) $(RTL_FILES) $(FOUR_STATE_DIR)/four_state_tb.sv > $(SCAN_BUILD)/four_state.f
	@$(call simulate,$(SCAN_BUILD)/four_state.f,four_state_tb,$(SCAN_BUILD)/logs/four_state.log,); status=$$?; \
	grep -E '^four-state:' $(SCAN_BUILD)/logs/four_state.log; \
	$(call sim_verdict,four-state,$(SCAN_BUILD)/logs/four_state.log,FOUR-STATE PASS)

# The same run on a copy of the RTL whose ser_valid register has no reset
# must fail.
.PHONY: four-state-bad
four-state-bad:
	@rm -rf $(SCAN_BUILD)/four_state_bad && mkdir -p $(SCAN_BUILD)/four_state_bad
	@$(PYTHON) $(FOUR_STATE_DIR)/drop_reset.py --rtl $(RTL_FILES) --file rdo_derandomizer.sv \
	  --register ser_valid --out $(SCAN_BUILD)/four_state_bad/rtl
	@printf '%s\n' $(SIM_CELL_FILES) $(patsubst $(RTL_DIR)/%,$(SCAN_BUILD)/four_state_bad/rtl/%,$(RTL_FILES)) \
	  $(FOUR_STATE_DIR)/four_state_tb.sv > $(SCAN_BUILD)/four_state_bad/four_state.f
	@$(call simulate,$(SCAN_BUILD)/four_state_bad/four_state.f,four_state_tb,$(SCAN_BUILD)/four_state_bad/four_state.log,); \
	if grep -q '^FOUR-STATE FAIL' $(SCAN_BUILD)/four_state_bad/four_state.log; then \
	  grep -m 3 '^ERROR' $(SCAN_BUILD)/four_state_bad/four_state.log; echo "four-state-bad: PASS (rejected)"; \
	else echo "four-state-bad: FAIL (not rejected)"; exit 1; fi
