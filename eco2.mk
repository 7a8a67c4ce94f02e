# Release 1.1.1: the front-end band's delay cells become the smallest buffer,
# as a second ECO on the routed top of release 1.1. The partitions' own hold
# buffers meet front-end hold without the band's delay. Only the band's
# nets are routed again, and the gaps that the smaller cells leave are
# filled.
ECO2_BUILD := $(BUILD_ROOT)/eco2
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_PREFIX := eco2_
ECO2_ROOT := $(ECO2_BUILD)/layout
ECO2_WORK := $(ECO2_ROOT)/$(TOP)
ECO2_RESULTS := $(ECO2_WORK)/results/ihp-sg13g2/$(TOP)/base
ECO2_START_DB := $(ECO_RESULTS)/6_final.odb

ECO2_CELLS := fe_buffer_*
ECO2_COUNT := 1920
ECO2_FROM := sg13g2_dlygate4sd2_1
ECO2_TO := sg13g2_buf_1

ECO2_STEPS := $(ECO2_RESULTS)/eco_1_resize.odb $(ECO2_RESULTS)/eco_3_route.odb $(ECO2_RESULTS)/eco_4_fill.odb \
	$(ECO2_RESULTS)/eco_4_marks.odb $(ECO2_RESULTS)/eco_5_timing.spef $(ECO2_WORK)/6_final.def $(ECO2_BUILD)/6_final.def
$(ECO2_STEPS): private BUILD_ROOT := $(ECO2_ROOT)

# $(call eco2_step,NAME,SCRIPT,VARIABLES): one step of the layout; its log
# must end with the step's done line
define eco2_step
	@mkdir -p $(ECO2_LOGS) $(ECO2_RESULTS)
	rm -f $@
	$(3) $(call pnr_steps,$(TOP),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1)) > $(ECO2_LOGS)/$(1).log 2>&1; \
	  grep -q '^eco [a-z]*: done' $(ECO2_LOGS)/$(1).log \
	  || (tail -20 $(ECO2_LOGS)/$(1).log; echo "$(1): the step did not finish"; rm -f $@; exit 1)
	@grep -E '^eco [a-z]*: ' $(ECO2_LOGS)/$(1).log | grep -Ev ': (removed fill|register|done)' || true
endef

$(ECO2_STAMPS)/resize.sha: $(ECO_BUILD)/6_final.def FORCE
	@mkdir -p $(ECO2_STAMPS)
	@echo "$(ECO2_CELLS) $(ECO2_COUNT) $(ECO2_FROM) $(ECO2_TO)" > $(ECO2_STAMPS)/resize_settings.txt
	$(call stamp,$@,$(ECO2_START_DB) $(ECO2_STAMPS)/resize_settings.txt $(TOP_FLOW)/eco_resize.tcl $(TOP_SETTINGS))

$(ECO2_RESULTS)/eco_1_resize.odb: $(ECO2_STAMPS)/resize.sha
	$(call eco2_step,eco_1_resize,$(TOP_FLOW)/eco_resize.tcl,ECO_INPUT_DB=$(ECO2_START_DB) \
	  ECO_RESIZE_CELLS='$(ECO2_CELLS)' ECO_RESIZE_COUNT=$(ECO2_COUNT) ECO_RESIZE_FROM=$(ECO2_FROM) \
	  ECO_RESIZE_TO=$(ECO2_TO) ECO_FREED=$(ECO2_RESULTS)/eco_freed.txt ECO_PLAN=$(ECO2_RESULTS)/eco_plan.txt \
	  ECO_TOUCHED=$(ECO2_RESULTS)/eco_touched_nets.txt ECO_HELD=$(ECO2_RESULTS)/eco_held.txt ECO_OUTPUT_DB=$@)

$(ECO2_STAMPS)/route.sha: $(ECO2_RESULTS)/eco_1_resize.odb FORCE
	$(call stamp,$@,$< $(ECO2_RESULTS)/eco_touched_nets.txt $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/routing.tcl)

$(ECO2_RESULTS)/eco_3_route.odb: $(ECO2_STAMPS)/route.sha
	$(call eco2_step,eco_3_route,$(TOP_FLOW)/eco_route.tcl,ECO_INPUT_DB=$(ECO2_RESULTS)/eco_1_resize.odb \
	  ECO_PREFIX=$(ECO2_PREFIX) ECO_TOUCHED=$(ECO2_RESULTS)/eco_touched_nets.txt ECO_DIODE=sg13g2_antennanp \
	  ECO_OUTPUT_DB=$@)

$(ECO2_STAMPS)/fill.sha: $(ECO2_RESULTS)/eco_3_route.odb FORCE
	$(call stamp,$@,$< $(ECO2_RESULTS)/eco_freed.txt $(TOP_FLOW)/eco_fill.tcl)

$(ECO2_RESULTS)/eco_4_fill.odb: $(ECO2_STAMPS)/fill.sha
	$(call eco2_step,eco_4_fill,$(TOP_FLOW)/eco_fill.tcl,ECO_INPUT_DB=$(ECO2_RESULTS)/eco_3_route.odb \
	  ECO_PREFIX=$(ECO2_PREFIX) ECO_FREED=$(ECO2_RESULTS)/eco_freed.txt ECO_OUTPUT_DB=$@)

$(ECO2_STAMPS)/marks.sha: $(ECO2_RESULTS)/eco_4_fill.odb FORCE
	$(call stamp,$@,$< $(ECO2_RESULTS)/eco_held.txt $(TOP_FLOW)/eco_marks.tcl)

$(ECO2_RESULTS)/eco_4_marks.odb: $(ECO2_STAMPS)/marks.sha
	$(call eco2_step,eco_4_marks,$(TOP_FLOW)/eco_marks.tcl,ECO_INPUT_DB=$(ECO2_RESULTS)/eco_4_fill.odb \
	  ECO_HELD=$(ECO2_RESULTS)/eco_held.txt ECO_OUTPUT_DB=$@)

# the paths through the resized cells into the partitions
$(ECO2_STAMPS)/timing.sha: $(ECO2_RESULTS)/eco_4_marks.odb FORCE
	$(call stamp,$@,$< $(SDC_$(TOP)) $(TOP_FLOW)/eco_timing.tcl $(PART_VIEW_FILES))

$(ECO2_RESULTS)/eco_5_timing.spef: $(ECO2_STAMPS)/timing.sha
	$(call eco2_step,eco_5_timing,$(TOP_FLOW)/eco_timing.tcl,ECO_INPUT_DB=$(ECO2_RESULTS)/eco_4_marks.odb \
	  ECO_PREFIX=fe_buffer_ ECO_PLAN=$(ECO2_RESULTS)/eco_plan.txt ECO_SPEF=$@)

$(ECO2_STAMPS)/finish.sha: $(ECO2_RESULTS)/eco_5_timing.spef FORCE
	$(call stamp,$@,$(ECO2_RESULTS)/eco_4_marks.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_SETTINGS) $(PART_VIEW_FILES))

$(ECO2_WORK)/6_final.def: $(ECO2_STAMPS)/finish.sha
	rm -f $@
	cp $(ECO2_RESULTS)/eco_4_marks.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	@mkdir -p $(ECO2_WORK)/logs
	$(call pnr_steps,$(TOP),do-6_report do-gds) > $(ECO2_LOGS)/finish.log 2>&1 \
	  || (tail -20 $(ECO2_LOGS)/finish.log; exit 1)
	$(PYTHON) scripts/gds_fixed_time.py $(ECO2_RESULTS)/6_final.gds
	$(call pnr_def,$(TOP),6_final)

$(ECO2_BUILD)/6_final.def: $(ECO2_WORK)/6_final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/6_final.gds
	cp $< $@

.PHONY: eco2-layout eco2-gds eco2-equivalence eco2-gds-repeat
eco2-gds: $(ECO2_BUILD)/6_final.def
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO2_BUILD)/handoff HANDOFF_TOP_DIR=$(ECO2_RESULTS) \
	  $(ECO2_BUILD)/handoff/$(TOP).gds

eco2-layout: $(ECO2_BUILD)/6_final.def eco2-gds

# equivalence with the RTL of release 1.1, from the same first database
eco2-equivalence: $(ECO2_BUILD)/6_final.def $(ECO_RESULTS)/1_synth.odb
	$(call equivalence_rtl,$(TOP),$(ECO_RTL_DIR),$(ECO_SYNTH),$(ECO_RESULTS)/1_synth.odb,$(ECO2_RESULTS)/6_final.odb,$(ECO2_BUILD)/equivalence)

eco2-gds-repeat: private BUILD_ROOT := $(ECO2_ROOT)
eco2-gds-repeat: $(ECO2_BUILD)/6_final.def
	@rm -rf $(ECO2_BUILD)/gds_repeat && mkdir -p $(ECO2_BUILD)/gds_repeat
	@$(call gds_stream,$(TOP),$(ECO2_BUILD)/gds_repeat/$(TOP).gds)
	@$(PYTHON) scripts/gds_fixed_time.py $(ECO2_BUILD)/gds_repeat/$(TOP).gds
	@sha256sum $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/gds_repeat/$(TOP).gds | tee $(ECO2_BUILD)/gds_repeat/sums.txt
	@cmp -s $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/gds_repeat/$(TOP).gds && echo "eco2-gds-repeat: PASS" \
	  || { echo "eco2-gds-repeat: FAIL (a second stream differs)"; exit 1; }

# The measurement that the change rests on: release 1.1's top with every band
# cell swapped for the smallest buffer in place, its wiring and parasitics
# kept as they are, timed flat at the fast corner in every mode. The
# front-end hold of each mode and its misses are in front_end_hold_*.txt.
BAND_SWAP := $(BUILD_ROOT)/band_swap
BAND_SWAP_NETLISTS := $(BAND_SWAP)/netlists

.PHONY: band-swap-timing
band-swap-timing: $(ECO_BUILD)/6_final.def
	@rm -rf $(BAND_SWAP) && mkdir -p $(BAND_SWAP)/logs $(BAND_SWAP_NETLISTS)
	ECO_INPUT_DB=$(ECO_RESULTS)/6_final.odb ECO_RESIZE_CELLS='$(ECO2_CELLS)' ECO_RESIZE_COUNT=$(ECO2_COUNT) \
	  ECO_RESIZE_FROM=$(ECO2_FROM) ECO_RESIZE_TO=$(ECO2_TO) ECO_FREED=$(BAND_SWAP)/freed.txt \
	  ECO_PLAN=$(BAND_SWAP)/plan.txt ECO_TOUCHED=$(BAND_SWAP)/touched.txt ECO_HELD=$(BAND_SWAP)/held.txt \
	  ECO_OUTPUT_DB=$(BAND_SWAP)/$(TOP).odb $(call pnr_script,band_swap,$(TOP_FLOW)/eco_resize.tcl,resize)
	@grep '^eco resize: ' $(BAND_SWAP)/logs/resize.log | grep -v ': done'
	NETLIST_DB=$(BAND_SWAP)/$(TOP).odb NETLIST_FILE=$(BAND_SWAP_NETLISTS)/$(TOP).v \
	  NETLIST_LVS_FILE=$(BAND_SWAP)/$(TOP).lvs.v $(call pnr_script,band_swap,$(HANDOFF_SCRIPTS)/netlist.tcl,netlist_top)
	NETLIST_DB=$(PART_RESULTS)/6_final.odb NETLIST_FILE=$(BAND_SWAP_NETLISTS)/$(PART).v \
	  NETLIST_LVS_FILE=$(BAND_SWAP)/$(PART).lvs.v $(call pnr_script,band_swap,$(HANDOFF_SCRIPTS)/netlist.tcl,netlist_partition)
	ln -s $(ECO_RESULTS)/6_final.spef $(BAND_SWAP_NETLISTS)/$(TOP).spef
	ln -s $(PART_RESULTS)/6_final.spef $(BAND_SWAP_NETLISTS)/$(PART).spef
	$(MAKE) --no-print-directory flat-timing FLAT_NAME=band_swap/flat FLAT_NETLIST_DIR=$(BAND_SWAP_NETLISTS) \
	  FLAT_CORNERS=fast
	@cat $(BAND_SWAP)/flat/front_end_hold_*_fast.txt
