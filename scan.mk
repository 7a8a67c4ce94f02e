include tools/simulation.mk

SCAN_NAME ?= scan_sim
SCAN_BUILD = $(BUILD_ROOT)/$(SCAN_NAME)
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

# the top's database and RTL, which a functional change replaces
SCAN_TOP_DB ?= $(call routed_database,$(TOP))
FOUR_STATE_RTL ?= $(RTL_FILES)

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
	@test -n "$(SCAN_TOP_DB)" || (echo "scan-shift: FAIL (no routed database of $(TOP))"; exit 1)
	@NETLIST_DB=$(call routed_database,$(PART)) NETLIST_FILE=$(SCAN_BUILD)/chains/$(PART).v \
	  $(call pnr_script,$(SCAN_NAME),$(SCAN_DIR)/write_netlist.tcl,netlist_$(PART))
	@NETLIST_DB=$(SCAN_TOP_DB) NETLIST_FILE=$(SCAN_BUILD)/chains/$(TOP).v \
	  $(call pnr_script,$(SCAN_NAME),$(SCAN_DIR)/write_netlist.tcl,netlist_$(TOP))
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
SCAN_FAULTS := swap enable gate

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

# The top's RTL, then the final netlists of both levels with the kit's cell
# models, from an unknown state: resets at their minimum length, then
# crossings, accepts and APB accesses, with a core and an APB reset alone in
# mid-traffic. No output may be unknown once reset has acted, nor in the
# netlists any register with a reset. The netlists must also give the RTL's
# words and read data, so that a run that loses bits behind the clock tree
# cannot pass.
FOUR_STATE_BUILD := $(SCAN_BUILD)/four_state
FOUR_STATE_NETLISTS := $(FOUR_STATE_BUILD)/netlists
FOUR_STATE_RTL_LOG := $(SCAN_BUILD)/logs/four_state.log
FOUR_STATE_NETLIST_LOG := $(SCAN_BUILD)/logs/four_state_netlist.log

# $(call four_state_list,FILE,DESIGN): file list of the bench on a design
four_state_list = printf '%s\n' $(SIM_CELL_FILES) $(2) $(FOUR_STATE_DIR)/four_state_tb.sv > $(1)
# $(call four_state_netlist,DIR): both levels' netlists in DIR, with the
# registers of the unbroken netlists
four_state_netlist = +define+FOUR_STATE_NETLIST +incdir+$(FOUR_STATE_NETLISTS) $(1)/$(PART).v $(1)/$(TOP).v
four_state_digest = $$(sed -n 's/^four-state: digest //p' $(1))

.PHONY: four-state four-state-rtl four-state-netlist four-state-netlists
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(FOUR_STATE_BUILD) $(SCAN_BUILD)/logs
	@$(call four_state_list,$(FOUR_STATE_BUILD)/rtl.f,$(FOUR_STATE_RTL))
	@$(call simulate,$(FOUR_STATE_BUILD)/rtl.f,four_state_tb,$(FOUR_STATE_RTL_LOG),); status=$$?; \
	grep -E '^four-state:' $(FOUR_STATE_RTL_LOG); \
	$(call sim_verdict,four-state RTL,$(FOUR_STATE_RTL_LOG),FOUR-STATE PASS)

# Netlists of the routed databases, as for the scan chains, and the
# registers in them whose reset or set pin is driven by logic. Those listed
# in data_registers.txt take memory read data in every cycle, which stays
# unknown until the memory is written, and are read only under a valid bit.
four-state-netlists:
	@rm -rf $(FOUR_STATE_NETLISTS) && mkdir -p $(FOUR_STATE_NETLISTS) $(SCAN_BUILD)/logs
	@test -n "$(call routed_database,$(PART))" || (echo "four-state: FAIL (no routed database of $(PART))"; exit 1)
	@test -n "$(SCAN_TOP_DB)" || (echo "four-state: FAIL (no routed database of $(TOP))"; exit 1)
	@NETLIST_DB=$(call routed_database,$(PART)) NETLIST_FILE=$(FOUR_STATE_NETLISTS)/$(PART).v \
	  $(call pnr_script,$(SCAN_NAME),$(SCAN_DIR)/write_netlist.tcl,four_state_netlist_$(PART))
	@NETLIST_DB=$(SCAN_TOP_DB) NETLIST_FILE=$(FOUR_STATE_NETLISTS)/$(TOP).v \
	  $(call pnr_script,$(SCAN_NAME),$(SCAN_DIR)/write_netlist.tcl,four_state_netlist_$(TOP))
	@$(PYTHON) $(FOUR_STATE_DIR)/reset_registers.py --top $(TOP) \
	  --netlist $(FOUR_STATE_NETLISTS)/$(TOP).v --netlist $(FOUR_STATE_NETLISTS)/$(PART).v \
	  $(foreach model,$(filter-out %_udp.v %_behavioral_bm_bist.v,$(SIM_CELL_MODELS)),--cells $(model)) \
	  --data $(FOUR_STATE_DIR)/data_registers.txt --include $(FOUR_STATE_NETLISTS)/reset_registers.svh \
	  > $(SCAN_BUILD)/logs/reset_registers.log 2>&1 \
	  || (cat $(SCAN_BUILD)/logs/reset_registers.log; echo "four-state: FAIL (registers)"; exit 1)
	@grep -E '^rdo_' $(SCAN_BUILD)/logs/reset_registers.log

four-state-netlist: four-state-rtl four-state-netlists
	@$(call four_state_list,$(FOUR_STATE_BUILD)/netlist.f,$(call four_state_netlist,$(FOUR_STATE_NETLISTS)))
	@$(call simulate,$(FOUR_STATE_BUILD)/netlist.f,four_state_tb,$(FOUR_STATE_NETLIST_LOG),$(SIM_NETLIST_OPTIONS)); \
	status=$$?; \
	grep -E '^four-state:' $(FOUR_STATE_NETLIST_LOG); \
	$(call sim_verdict,four-state netlist,$(FOUR_STATE_NETLIST_LOG),FOUR-STATE PASS)
	@rtl=$(call four_state_digest,$(FOUR_STATE_RTL_LOG)); netlist=$(call four_state_digest,$(FOUR_STATE_NETLIST_LOG)); \
	if [ -n "$$rtl" ] && [ "$$rtl" = "$$netlist" ]; then echo "four-state: PASS (the netlists match the RTL's digest)"; \
	else echo "four-state: FAIL (digest $$netlist of the netlists, $$rtl of the RTL)"; exit 1; fi

# Each form must reject a broken copy: the RTL with no reset of ser_valid,
# the netlists with the reset pin of one register of each level tied off,
# and with one serializer data bit tied low, which only the digest shows.
FOUR_STATE_TIES := reset_top reset_partition data
FOUR_STATE_TIE_reset_top := --module $(TOP) --register u_derandomizer.ser_valid --pin RESET_B --value "1'b1"
FOUR_STATE_TIE_reset_partition := --module $(PART) --register u_mbist.done --pin RESET_B --value "1'b1"
FOUR_STATE_TIE_data := --module $(TOP) --register 'u_derandomizer.ser_data[5]' --pin D --value "1'b0"

# $(call four_state_tie,NAME): one broken copy, rejected when the bench
# fails or its digest differs from the RTL's
define four_state_tie
	work=$(FOUR_STATE_BUILD)/bad_$(1); rm -rf $$work; \
	$(PYTHON) $(FOUR_STATE_DIR)/tie_pin.py $(FOUR_STATE_TIE_$(1)) --out $$work \
	  --netlist $(FOUR_STATE_NETLISTS)/$(PART).v --netlist $(FOUR_STATE_NETLISTS)/$(TOP).v || exit 1; \
	$(call four_state_list,$$work/netlist.f,$(call four_state_netlist,$$work)); \
	$(call simulate,$$work/netlist.f,four_state_tb,$$work/four_state.log,$(SIM_NETLIST_OPTIONS)); \
	digest=$(call four_state_digest,$$work/four_state.log); \
	if grep -q '^FOUR-STATE FAIL' $$work/four_state.log; then \
	  echo "$(1): rejected"; grep -m 3 '^ERROR' $$work/four_state.log; rejected=$$((rejected + 1)); \
	elif grep -q '^FOUR-STATE PASS' $$work/four_state.log && [ -n "$$digest" ] && [ "$$digest" != "$$reference" ]; then \
	  echo "$(1): rejected (digest $$digest, the RTL's $$reference)"; rejected=$$((rejected + 1)); \
	else echo "$(1): not rejected (see $$work/four_state.log)"; fi;
endef

.PHONY: four-state-bad four-state-rtl-bad four-state-netlist-bad
four-state-bad: four-state-rtl-bad four-state-netlist-bad

four-state-rtl-bad:
	@rm -rf $(FOUR_STATE_BUILD)/bad_rtl && mkdir -p $(FOUR_STATE_BUILD)/bad_rtl
	@$(PYTHON) $(FOUR_STATE_DIR)/drop_reset.py --rtl $(RTL_FILES) --file rdo_derandomizer.sv \
	  --register ser_valid --out $(FOUR_STATE_BUILD)/bad_rtl/rtl
	@$(call four_state_list,$(FOUR_STATE_BUILD)/bad_rtl/rtl.f,$(patsubst $(RTL_DIR)/%,$(FOUR_STATE_BUILD)/bad_rtl/rtl/%,$(RTL_FILES)))
	@$(call simulate,$(FOUR_STATE_BUILD)/bad_rtl/rtl.f,four_state_tb,$(FOUR_STATE_BUILD)/bad_rtl/four_state.log,); \
	if grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_BUILD)/bad_rtl/four_state.log; then \
	  grep -m 3 '^ERROR' $(FOUR_STATE_BUILD)/bad_rtl/four_state.log; echo "four-state-rtl-bad: PASS (rejected)"; \
	else echo "four-state-rtl-bad: FAIL (not rejected)"; exit 1; fi

four-state-netlist-bad: four-state-rtl four-state-netlists
	@reference=$(call four_state_digest,$(FOUR_STATE_RTL_LOG)); rejected=0; \
	test -n "$$reference" || { echo "four-state-netlist-bad: FAIL (no digest of the RTL)"; exit 1; }; \
	$(foreach tie,$(FOUR_STATE_TIES),$(call four_state_tie,$(tie))) \
	if [ $$rejected -eq $(words $(FOUR_STATE_TIES)) ]; then echo "four-state-netlist-bad: PASS"; \
	else echo "four-state-netlist-bad: FAIL"; exit 1; fi
