BUILD_ROOT := $(CURDIR)/build
THREADS ?= 8
RTL_DIR := $(CURDIR)/rtl
RTL_FILES = $(RTL_DIR)/rdo_pkg.sv $(filter-out $(RTL_DIR)/rdo_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SDC_rdo_partition ?= $(CURDIR)/constraints/rdo_partition.sdc
SDC_rdo_top ?= $(CURDIR)/constraints/rdo_top.sdc
MACROS_rdo_partition := RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_rdo_top := RM_IHPSG13_1P_256x48_c2_bm_bist
UNSCANNED_MODULES_rdo_partition := rdo_sync rdo_reset_sync
UNSCANNED_MODULES_rdo_top := rdo_sync rdo_reset_sync rdo_scan_clocks

include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all flow clean
all: flow

flow: route-partition check-partition

clean:
	rm -rf $(BUILD_ROOT)/rdo_partition $(BUILD_ROOT)/rdo_top

FORCE:

# A stage reruns when the sha256 sums of its inputs change. The stamp is
# rewritten only then, so its date moves with the content and make compares
# dates as usual.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

FLOW_COMMON := $(CURDIR)/flow/common
PART := rdo_partition
PART_BUILD := $(BUILD_ROOT)/$(PART)
PART_FLOW := $(CURDIR)/flow/$(PART)
PART_SETTINGS := $(CURDIR)/tools/tools.mk $(PART_FLOW)/config.mk $(PART_FLOW)/rc.tcl $(FLOW_COMMON)/via_rc.tcl
PART_RESULTS := $(call PNR_RESULTS,$(PART))

.PHONY: synth-partition floorplan-partition place-partition grt-partition route-partition
.PHONY: check-partition picture-partition

synth-partition: $(PART_BUILD)/synth/$(PART).v
floorplan-partition: $(PART_BUILD)/2_floorplan.def
place-partition: $(PART_BUILD)/3_place.def
grt-partition: $(PART_BUILD)/5_1_grt.def
route-partition: $(PART_BUILD)/5_route.def

$(PART_BUILD)/stamps/synth.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_$(PART)) tools/synth.tcl tools/tools.mk)

$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/stamps/synth.sha
	@mkdir -p $(PART_BUILD)/logs
	$(call synthesize,$(PART))

$(PART_BUILD)/stamps/floorplan.sha: $(PART_BUILD)/synth/$(PART).v FORCE
	$(call stamp,$@,$< $(PART_BUILD)/synth/unscanned.txt $(SDC_$(PART)) $(PART_SETTINGS) \
	  $(PART_FLOW)/pins.tcl $(PART_FLOW)/macros.tcl $(PART_FLOW)/rows.tcl $(PART_FLOW)/pdn.tcl \
	  $(FLOW_COMMON)/tracks.tcl $(FLOW_COMMON)/routing.tcl $(FLOW_COMMON)/scan_swap.tcl)

$(PART_BUILD)/2_floorplan.def: $(PART_BUILD)/stamps/floorplan.sha
	rm -f $@
	$(call pnr_import,$(PART))
	$(call pnr_steps,$(PART),do-floorplan)
	$(call pnr_def,$(PART),2_floorplan)

$(PART_BUILD)/stamps/place.sha: $(PART_BUILD)/2_floorplan.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/2_floorplan.odb $(PART_SETTINGS) $(SDC_$(PART)) $(FLOW_COMMON)/scan_stitch.tcl \
	  $(FLOW_COMMON)/spares.tcl)

$(PART_BUILD)/3_place.def: $(PART_BUILD)/stamps/place.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-place)
	$(call pnr_def,$(PART),3_place)

$(PART_BUILD)/stamps/grt.sha: $(PART_BUILD)/3_place.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) $(SDC_$(PART)) $(FLOW_COMMON)/cts_repair.tcl)

$(PART_BUILD)/5_1_grt.def: $(PART_BUILD)/stamps/grt.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-cts do-5_1_grt)
	$(call pnr_def,$(PART),4_cts)
	$(call pnr_def,$(PART),5_1_grt)

$(PART_BUILD)/stamps/route.sha: $(PART_BUILD)/5_1_grt.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/5_1_grt.odb $(PART_SETTINGS) $(SDC_$(PART)) $(FLOW_COMMON)/eco.tcl)

$(PART_BUILD)/5_route.def: $(PART_BUILD)/stamps/route.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call pnr_steps,$(PART),run RUN_SCRIPT=$(FLOW_COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) \
	  > $(PART_BUILD)/logs/eco.log 2>&1; grep -q '^eco: done' $(PART_BUILD)/logs/eco.log \
	  || (tail -20 $(PART_BUILD)/logs/eco.log; echo "eco: the repair did not finish"; exit 1)
	$(call pnr_def,$(PART),5_route)

check-partition: $(PART_BUILD)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(PART_FLOW)/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(MACROS_$(PART)),--lef $(PLATFORM_DIR)/lef/$(m).lef)

picture-partition: $(PART_BUILD)/6_final.def
	DEF_FILE=$< IMAGE_FILE=$(PART_BUILD)/layout.png \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lef/$(m).lef)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit $(FLOW_COMMON)/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1

# views of the hardened partition for the top: abstract, layout and one
# timing model a corner, each written in a session of its own
VIEW_CORNERS := slow fast typ
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
PART_VIEWS := $(PART_BUILD)/views

.PHONY: finish-partition views-partition
finish-partition: $(PART_BUILD)/6_final.def
views-partition: $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART).gds \
	$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

$(PART_BUILD)/stamps/finish.sha: $(PART_BUILD)/5_route.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/5_route.odb $(PART_SETTINGS))

$(PART_BUILD)/6_final.def: $(PART_BUILD)/stamps/finish.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-finish do-gds)
	$(PYTHON) scripts/gds_fixed_time.py $(PART_RESULTS)/6_final.gds
	$(call pnr_def,$(PART),6_final)

$(PART_BUILD)/stamps/views.sha: $(PART_BUILD)/6_final.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(SDC_$(PART)) \
	  $(FLOW_COMMON)/views.tcl)

$(PART_VIEWS)/$(PART).gds: $(PART_BUILD)/stamps/views.sha
	@mkdir -p $(dir $@)
	cp $(PART_RESULTS)/6_final.gds $@

$(PART_VIEWS)/$(PART).lef: $(PART_BUILD)/stamps/views.sha
	@mkdir -p $(dir $@)
	VIEW_KIND=lef VIEW_DB=$(PART_RESULTS)/6_final.odb VIEW_FILE=$@ \
	  $(call pnr_script,$(PART),$(FLOW_COMMON)/views.tcl,view_lef)

$(PART_VIEWS)/$(PART)_%.lib: $(PART_BUILD)/stamps/views.sha
	@mkdir -p $(dir $@)
	VIEW_KIND=lib VIEW_DB=$(PART_RESULTS)/6_final.odb VIEW_SPEF=$(PART_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SDC_$(PART)) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_FILE=$@ \
	  SIGNOFF_MODE=func FREE_TEST_PINS=1 \
	  $(call pnr_script,$(PART),$(FLOW_COMMON)/views.tcl,view_$*)
	@grep -E "^worst slack" $(PART_BUILD)/logs/view_$*.log

TOP := rdo_top
TOP_BUILD := $(BUILD_ROOT)/$(TOP)
TOP_FLOW := $(CURDIR)/flow/$(TOP)
TOP_SETTINGS := $(CURDIR)/tools/tools.mk $(TOP_FLOW)/config.mk $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/via_rc.tcl
TOP_RESULTS := $(call PNR_RESULTS,$(TOP))

# the partitions are black boxes with their own views
BLOCKS_$(TOP) := $(PART)
BLOCK_LIBS_$(TOP) := $(PART_VIEWS)/$(PART)_slow.lib
BLOCK_LEFS_$(TOP) := $(PART_VIEWS)/$(PART).lef
PART_VIEW_FILES := $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART).gds \
	$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top check-top picture-top
synth-top: $(TOP_BUILD)/synth/$(TOP).v

$(TOP_BUILD)/stamps/synth.sha: $(PART_VIEW_FILES) FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_$(TOP)) tools/synth.tcl tools/tools.mk $(PART_VIEW_FILES))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/stamps/synth.sha
	@mkdir -p $(TOP_BUILD)/logs
	$(call synthesize,$(TOP))

# No chain of the top may be longer than a partition chain, which sets the
# shift length of every phase.
PART_CHAIN_LENGTH = $(shell sed -n 's/^scan stitch: .* chains of \([0-9]*\).*/\1/p' \
	$(PART_BUILD)/logs/ihp-sg13g2/$(PART)/base/3_3_place_gp.log 2>/dev/null)
TOP_CHAIN_LIMIT = $(PART_CHAIN_LENGTH)

floorplan-top: $(TOP_BUILD)/2_floorplan.def
place-top: $(TOP_BUILD)/3_place.def
cts-top: $(TOP_BUILD)/4_cts.def
grt-top: $(TOP_BUILD)/5_1_grt.def
route-top: $(TOP_BUILD)/5_route.def
finish-top: $(TOP_BUILD)/6_final.def

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$@,$< $(TOP_BUILD)/synth/unscanned.txt $(SDC_$(TOP)) $(TOP_SETTINGS) $(PART_VIEW_FILES) \
	  $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/band.tcl $(TOP_FLOW)/pdn.tcl \
	  $(TOP_FLOW)/pdn_partitions.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/revision.tcl $(FLOW_COMMON)/scan_swap.tcl \
	  $(FLOW_COMMON)/tracks.tcl $(TOP_FLOW)/routing.tcl)

$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/stamps/floorplan.sha
	rm -f $@
	$(call pnr_import,$(TOP))
	$(call pnr_steps,$(TOP),do-floorplan)
	$(call pnr_def,$(TOP),2_floorplan)

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/2_floorplan.def FORCE
	@test -n "$(TOP_CHAIN_LIMIT)" || (echo "no chain length in the partition's placement log"; exit 1)
	@echo "$(TOP_CHAIN_LIMIT)" > $(TOP_BUILD)/stamps/chain_limit.txt
	$(call stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) $(SDC_$(TOP)) $(TOP_BUILD)/stamps/chain_limit.txt \
	  $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/release_regions.tcl \
	  $(TOP_FLOW)/scan_stitch.tcl $(FLOW_COMMON)/spares.tcl)

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/stamps/place.sha
	rm -f $@
	$(call pnr_steps,$(TOP),SCAN_MAX_LENGTH=$(TOP_CHAIN_LIMIT) do-place)
	$(call pnr_def,$(TOP),3_place)

$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/3_place.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) $(SDC_$(TOP)) $(FLOW_COMMON)/cts_repair.tcl $(TOP_FLOW)/htree.tcl)

$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/stamps/cts.sha
	rm -f $@
	$(call pnr_steps,$(TOP),do-cts)
	$(call pnr_def,$(TOP),4_cts)

# a global route that overflows leaves its database as a DEF for inspection
$(TOP_BUILD)/stamps/grt.sha: $(TOP_BUILD)/4_cts.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(SDC_$(TOP)) $(TOP_FLOW)/diodes.tcl)

$(TOP_BUILD)/5_1_grt.def: $(TOP_BUILD)/stamps/grt.sha
	rm -f $@ $(TOP_BUILD)/5_1_grt-failed.def
	$(call pnr_steps,$(TOP),do-5_1_grt) || ($(call pnr_def,$(TOP),5_1_grt-failed); exit 1)
	$(call pnr_def,$(TOP),5_1_grt)

$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/5_1_grt.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) $(SDC_$(TOP)) $(FLOW_COMMON)/eco.tcl)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/stamps/route.sha
	rm -f $@
	$(call pnr_steps,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call pnr_steps,$(TOP),run RUN_SCRIPT=$(FLOW_COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) \
	  > $(TOP_BUILD)/logs/eco.log 2>&1; grep -q '^eco: done' $(TOP_BUILD)/logs/eco.log \
	  || (tail -20 $(TOP_BUILD)/logs/eco.log; echo "eco: the repair did not finish"; exit 1)
	$(call pnr_def,$(TOP),5_route)

$(TOP_BUILD)/stamps/finish.sha: $(TOP_BUILD)/5_route.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(PART_VIEW_FILES))

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/stamps/finish.sha
	rm -f $@
	$(call pnr_steps,$(TOP),do-finish do-gds)
	$(PYTHON) scripts/gds_fixed_time.py $(TOP_RESULTS)/6_final.gds
	$(call pnr_def,$(TOP),6_final)

TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_VIEWS)/$(PART).lef

CHECK_TOP_DEF ?= $(TOP_BUILD)/6_final.def

check-top: $(CHECK_TOP_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(TOP_FLOW)/config.mk --top \
	  --max-chain $(TOP_CHAIN_LIMIT) --pending $(PENDING) $(foreach lef,$(TOP_LEFS),--lef $(lef))

# Phase 0 of the final top must fail its balance against a pending list
# without the row and against one whose row names other lengths.
SCAN_PHASES_BAD_DIR := $(TOP_BUILD)/scan_phases_bad
SCAN_PHASES_BAD_CASES := no_row other_lengths
SCAN_PHASES_BAD_no_row := /dev/null
SCAN_PHASES_BAD_other_lengths := tests/cases/scan_phases_bad/pending

.PHONY: check-scan-phases-bad
check-scan-phases-bad: $(CHECK_TOP_DEF)
	@mkdir -p $(SCAN_PHASES_BAD_DIR)
	@rejected=0; \
	$(foreach case,$(SCAN_PHASES_BAD_CASES),log=$(SCAN_PHASES_BAD_DIR)/$(case).log; \
	  $(PYTHON) scripts/check_floorplan.py --def $< --config $(TOP_FLOW)/config.mk --top \
	    --max-chain $(TOP_CHAIN_LIMIT) --pending $(SCAN_PHASES_BAD_$(case)) $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	    > $$log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^(PASS|FAIL|WAIVED) scan phases' $$log); \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^FAIL scan phases: phase 0: '; then \
	    echo "$(case): rejected, $$verdict"; rejected=$$((rejected + 1)); \
	  else echo "$(case): not rejected ($${verdict:-no verdict, exit $$status}; see $$log)"; fi;) \
	if [ $$rejected -eq $(words $(SCAN_PHASES_BAD_CASES)) ]; then echo "check-scan-phases-bad: PASS"; \
	else echo "check-scan-phases-bad: FAIL"; exit 1; fi

# a copy of the final top with a port buffer off its pin, a strip register
# in the band and a port joined straight to its partition pin must fail
.PHONY: check-top-bad
check-top-bad: $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_BUILD)/band_bad
	@$(PYTHON) tests/cases/band_bad/make_def.py --def $< --out $(TOP_BUILD)/band_bad/6_final.def
	@$(PYTHON) scripts/check_floorplan.py --def $(TOP_BUILD)/band_bad/6_final.def --config $(TOP_FLOW)/config.mk \
	  --top --max-chain $(TOP_CHAIN_LIMIT) $(foreach lef,$(TOP_LEFS),--lef $(lef)) > $(TOP_BUILD)/band_bad/check.log; \
	status=$$?; grep -v '^PASS' $(TOP_BUILD)/band_bad/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL front-end band: 2 faults' $(TOP_BUILD)/band_bad/check.log \
	  && grep -q '^FAIL band cells: 1 other' $(TOP_BUILD)/band_bad/check.log; then echo "check-top-bad: PASS"; \
	else echo "check-top-bad: FAIL (the broken band was not rejected)"; exit 1; fi

# The revision bits in the synthesized netlist, the floorplan's database and
# the final one: 16 ties and 8 gates, each bit's net from one tie to its
# gate, the ties side by side once placed, reading the RTL's revision.
REVISION := 0x$(shell sed -n "s/.*ID_VALUE = 32'h[0-9A-Fa-f]\{6\}\([0-9A-Fa-f]\{2\}\);.*/\1/p" $(RTL_DIR)/rdo_pkg.sv)
CHECK_REVISION = $(PYTHON) scripts/check_revision.py --expect $(REVISION)

.PHONY: check-revision check-revision-bad check-spares-bad
check-revision: $(TOP_BUILD)/6_final.def
	@$(CHECK_REVISION) --verilog $(TOP_BUILD)/synth/$(TOP).v
	@$(CHECK_REVISION) --def $(TOP_BUILD)/2_floorplan.def
	@$(CHECK_REVISION) --def $(CHECK_TOP_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# a netlist with one bit folded and a layout with one pair apart must fail
check-revision-bad: $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_BUILD)/revision_bad
	@$(PYTHON) tests/cases/revision_bad/make_copy.py --case folded --input $(TOP_BUILD)/synth/$(TOP).v \
	  --out $(TOP_BUILD)/revision_bad/folded.v
	@$(PYTHON) tests/cases/revision_bad/make_copy.py --case apart --input $(TOP_BUILD)/6_final.def \
	  --out $(TOP_BUILD)/revision_bad/apart.def
	@rejected=0; \
	if ! $(CHECK_REVISION) --verilog $(TOP_BUILD)/revision_bad/folded.v | grep 'bit 5: no u_tie_high'; then \
	  echo "folded: not rejected"; else rejected=$$((rejected + 1)); fi; \
	if ! $(CHECK_REVISION) --def $(TOP_BUILD)/revision_bad/apart.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  | grep 'bit 2: the ties .* are not side by side'; then echo "apart: not rejected"; else rejected=$$((rejected + 1)); fi; \
	if [ $$rejected -eq 2 ]; then echo "check-revision-bad: PASS"; else echo "check-revision-bad: FAIL"; exit 1; fi

# copies of the final partition with one spare-cell fault each must fail
# the floorplan check on that fault
SPARES_BAD_DIR := $(PART_BUILD)/spares_bad
SPARES_BAD_missing := 23 clusters where the grid holds 24
SPARES_BAD_untied := cluster 3 has 1 untied inputs
SPARES_BAD_clock := cluster 3 on a clock net
SPARES_BAD_chain := spare cells on a chain
SPARES_BAD_far := logic cells over 200 um from a whole cluster
SPARES_BAD_CASES := missing untied clock chain far

check-spares-bad: $(PART_BUILD)/6_final.def
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	@rejected=0; \
	$(foreach case,$(SPARES_BAD_CASES), \
	  $(PYTHON) tests/cases/spares_bad/make_def.py --case $(case) --def $< --out $(SPARES_BAD_DIR)/$(case).def || exit 1; \
	  $(PYTHON) scripts/check_floorplan.py --def $(SPARES_BAD_DIR)/$(case).def --config $(PART_FLOW)/config.mk \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS_$(PART)),--lef $(PLATFORM_DIR)/lef/$(m).lef) > $(SPARES_BAD_DIR)/$(case).log; \
	  if grep '^FAIL' $(SPARES_BAD_DIR)/$(case).log | grep -q '$(SPARES_BAD_$(case))'; then \
	    echo "$(case): rejected ($(SPARES_BAD_$(case)))"; rejected=$$((rejected + 1)); \
	  else echo "$(case): not rejected (see $(SPARES_BAD_DIR)/$(case).log)"; fi;) \
	if [ $$rejected -eq $(words $(SPARES_BAD_CASES)) ]; then echo "check-spares-bad: PASS"; \
	else echo "check-spares-bad: FAIL"; exit 1; fi

# Hold padding at each level and over the block, at most 2% of cell area.
# The rule is in the chapter on tests.
.PHONY: hold-buffers
HOLD_TOP_DEF ?= $(TOP_BUILD)/6_final.def
HOLD_PART_DEF ?= $(PART_BUILD)/6_final.def
HOLD_DIR := $(BUILD_ROOT)/hold_padding
HOLD_PADDING = $(PYTHON) scripts/hold_padding.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --limit 2.0

hold-buffers: $(HOLD_PART_DEF) $(HOLD_TOP_DEF)
	@mkdir -p $(HOLD_DIR)
	$(HOLD_PADDING) --level $(PART)=$(HOLD_PART_DEF):4 --level $(TOP)=$(HOLD_TOP_DEF) --report $(HOLD_DIR)/report.txt

# Three copies of the partition's layout must fail: one with buffers whose
# names start with eco_ and that no step of the flow explains, one with delay
# cells placed by hand, and one with buffers named as spares but wired into
# a path. The count by name alone passed the first two, and a rule that left
# out every spare_* cell by name would pass the third.
HOLD_BAD_DIR := $(HOLD_DIR)/bad
HOLD_BAD_CASES := eco_buffers hand_delays wired_spares
HOLD_BAD_eco_buffers := --master sg13g2_buf_1 --name 'eco_hold_buf_{}' --count 1000
HOLD_BAD_hand_delays := --master sg13g2_dlygate4sd3_1 --name 'u_delay_{}' --count 450
HOLD_BAD_wired_spares := --master sg13g2_buf_1 --name 'spare_pad_{}' --count 1000 --wire-to PIN 'lb_rdata[0]'

.PHONY: hold-buffers-bad
hold-buffers-bad: $(HOLD_PART_DEF) $(HOLD_TOP_DEF)
	@rm -rf $(HOLD_BAD_DIR) && mkdir -p $(HOLD_BAD_DIR)
	@rejected=0; \
	$(foreach case,$(HOLD_BAD_CASES),log=$(HOLD_BAD_DIR)/$(case).log; \
	  $(PYTHON) tests/cases/hold_bad/add_cells.py --def $(HOLD_PART_DEF) --out $(HOLD_BAD_DIR)/$(case).def \
	    $(HOLD_BAD_$(case)) > $$log 2>&1 || { cat $$log; echo "hold-buffers-bad: FAIL ($(case) not made)"; exit 1; }; \
	  $(HOLD_PADDING) --level $(PART)=$(HOLD_BAD_DIR)/$(case).def:4 --level $(TOP)=$(HOLD_TOP_DEF) >> $$log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^(PASS|FAIL) hold padding' $$log | tail -n 1); \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^FAIL hold padding over the limit: $(PART) '; then \
	    echo "$(case): rejected, $$verdict"; rejected=$$((rejected + 1)); \
	  else echo "$(case): not rejected ($${verdict:-no verdict, exit $$status})"; fi;) \
	if [ $$rejected -eq $(words $(HOLD_BAD_CASES)) ]; then echo "hold-buffers-bad: PASS"; \
	else echo "hold-buffers-bad: FAIL"; exit 1; fi

picture-top: $(TOP_BUILD)/6_final.def
	DEF_FILE=$< IMAGE_FILE=$(TOP_BUILD)/layout.png LEF_FILES="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit $(FLOW_COMMON)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# The GDS of each level is streamed once more from its final database into
# a folder of its own, and must equal the flow's byte for byte.
GDS_REPEAT_DIR := $(BUILD_ROOT)/gds_repeat

# $(call gds_stream,LEVEL,FILE): the flow's GDS merge into another file
gds_stream = $(call pnr_steps,$(1),GDS_MERGED_FILE=$(2) do-gds-merged) > $(2).log 2>&1 \
	|| { tail -5 $(2).log; echo "$(1): not streamed"; exit 1; }

.PHONY: gds-repeat gds-repeat-bad
gds-repeat: $(PART_BUILD)/6_final.def $(TOP_BUILD)/6_final.def
	@rm -rf $(GDS_REPEAT_DIR) && mkdir -p $(GDS_REPEAT_DIR)
	@$(call gds_stream,$(PART),$(GDS_REPEAT_DIR)/$(PART).gds)
	@$(call gds_stream,$(TOP),$(GDS_REPEAT_DIR)/$(TOP).gds)
	@$(PYTHON) scripts/gds_fixed_time.py $(GDS_REPEAT_DIR)/$(PART).gds $(GDS_REPEAT_DIR)/$(TOP).gds
	@cd $(BUILD_ROOT) && sha256sum $(patsubst $(BUILD_ROOT)/%,%,$(PART_RESULTS)/6_final.gds $(GDS_REPEAT_DIR)/$(PART).gds \
	  $(TOP_RESULTS)/6_final.gds $(GDS_REPEAT_DIR)/$(TOP).gds) | tee $(GDS_REPEAT_DIR)/sums.txt
	@cmp -s $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_DIR)/$(PART).gds \
	  && cmp -s $(TOP_RESULTS)/6_final.gds $(GDS_REPEAT_DIR)/$(TOP).gds \
	  && echo "gds-repeat: PASS" || { echo "gds-repeat: FAIL (a second stream differs)"; exit 1; }

# a second stream of the partition with its dates left as written must differ
gds-repeat-bad: $(PART_BUILD)/6_final.def
	@rm -rf $(GDS_REPEAT_DIR)/bad && mkdir -p $(GDS_REPEAT_DIR)/bad
	@$(call gds_stream,$(PART),$(GDS_REPEAT_DIR)/bad/$(PART).gds)
	@if cmp -s $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_DIR)/bad/$(PART).gds; then \
	  echo "gds-repeat-bad: FAIL (a stream with its own dates equalled the flow's)"; exit 1; \
	else echo "gds-repeat-bad: PASS"; fi

include ci.mk
include scan.mk
include flat.mk
include ir.mk
include handoff.mk
include pictures.mk
include bench.mk
include density.mk
include lvs.mk
include fill_timing.mk
include power.mk
include slack.mk
