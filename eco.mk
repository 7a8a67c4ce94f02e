include tools/eco.mk

# Release 1.1 as a functional ECO of the released top: the changed RTL is
# synthesized, the register cones that changed are copied into a copy of the
# routed top, and only the touched nets are routed again. The released
# databases stay as they are.
ECO_BUILD := $(BUILD_ROOT)/eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PREFIX := eco_

# The changed RTL comes from eco-source once that exists, else from a copy
# of rtl/ with the release's patch. Where the Makefile does not include
# eco_sim.mk yet, the second make reads it.
ECO_PATCH := $(CURDIR)/eco/rtl.patch
ECO_SOURCE := $(if $(wildcard $(CURDIR)/eco_sim.mk),yes)
ECO_RTL_DIR := $(if $(ECO_SOURCE),$(ECO_BUILD)/src/rtl,$(ECO_BUILD)/rtl_patched)

# the ECO's flow runs under a build root of its own, so that the flow
# macros of tools.mk give its work folder, results and DEF there
ECO_ROOT := $(ECO_BUILD)/layout
ECO_WORK := $(ECO_ROOT)/$(TOP)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(TOP)/base
ECO_START_DB := $(TOP_RESULTS)/6_final.odb
ECO_START_DEF := $(TOP_BUILD)/6_final.def

# registers whose cones the change may alter: the trailer's CRC byte and the
# two read-data bits that the ID register's constant changes
ECO_EXPECTED := $(foreach bit,0 1 2 3 4 5 6 7,u_event_packer.wr_word[$(bit)]) \
	u_top_regs.bus_rdata[0] u_top_regs.bus_rdata[1]
ECO_CONE_LIBS := $(SYNTH_STDCELL_LIB) $(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(BLOCK_LIBS_$(TOP))
ECO_CONES = $(PYTHON) scripts/eco_cones.py --base $(TOP_BUILD)/synth/$(TOP).v --patched $(ECO_SYNTH)/$(TOP).v \
	--layout $(ECO_START_DEF) $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) --prefix $(ECO_PREFIX)

.PHONY: eco-rtl eco-synth eco-cones eco-cones-bad eco-layout eco-except eco-equivalence

# changed RTL
ifeq ($(ECO_SOURCE),yes)
eco-rtl:
	$(MAKE) --no-print-directory $(if $(filter %eco_sim.mk,$(MAKEFILE_LIST)),,-f Makefile -f eco_sim.mk) eco-source
else
eco-rtl: $(ECO_BUILD)/rtl_patched/rdo_pkg.sv

$(ECO_STAMPS)/rtl.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(ECO_PATCH))

$(ECO_BUILD)/rtl_patched/rdo_pkg.sv: $(ECO_STAMPS)/rtl.sha
	rm -rf $(ECO_BUILD)/rtl_patched
	cp -r $(RTL_DIR) $(ECO_BUILD)/rtl_patched
	patch -s -p2 -d $(ECO_BUILD)/rtl_patched --no-backup-if-mismatch < $(ECO_PATCH) \
	  || (rm -rf $(ECO_BUILD)/rtl_patched; echo "eco-rtl: the patch does not apply"; exit 1)
	@touch $@
endif

# synthesis of the changed top, with the base top's settings
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_STAMPS)/synth.sha: eco-rtl FORCE
	$(call stamp,$@,$(ECO_RTL_DIR)/*.sv $(SDC_$(TOP)) tools/synth.tcl tools/tools.mk tools/eco.mk $(PART_VIEW_FILES))

$(ECO_SYNTH)/$(TOP).v: $(ECO_STAMPS)/synth.sha
	$(call synthesize_rtl,$(TOP),$(ECO_RTL_DIR),$(ECO_SYNTH),$(ECO_LOGS)/synth.log)

# changed cones, and the plan of the gates that the layout takes from them
eco-cones: $(ECO_SYNTH)/eco_plan.txt

$(ECO_SYNTH)/eco_plan.txt: $(ECO_SYNTH)/$(TOP).v $(TOP_BUILD)/synth/$(TOP).v $(ECO_START_DEF) scripts/eco_cones.py
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	@$(ECO_CONES) $(foreach name,$(ECO_EXPECTED),--expect '$(name)') --plan $@.new > $(ECO_LOGS)/cones.log 2>&1; \
	  status=$$?; cat $(ECO_LOGS)/cones.log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(ECO_LOGS)/cones.log | grep -q '^eco cones: PASS'; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

# the same comparison, told that only the packer's byte may change, must
# stop on the read-data cones
eco-cones-bad: $(ECO_SYNTH)/$(TOP).v
	@mkdir -p $(ECO_LOGS)
	@$(ECO_CONES) $(foreach bit,0 1 2 3 4 5 6 7,--expect 'u_event_packer.wr_word[$(bit)]') \
	  > $(ECO_LOGS)/cones_bad.log 2>&1; status=$$?; grep -v ': changed u_event' $(ECO_LOGS)/cones_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^eco cones: FAIL (2 changed cones not explained' $(ECO_LOGS)/cones_bad.log; then \
	  echo "eco-cones-bad: PASS"; else echo "eco-cones-bad: FAIL (the unexplained cones were not rejected)"; exit 1; fi

# Layout steps, each in a session of its own through the flow's run target,
# each saving its database. A step reruns when its inputs change.
ECO_STEPS := $(ECO_RESULTS)/eco_1_netlist.odb $(ECO_RESULTS)/eco_2_place.odb $(ECO_RESULTS)/eco_3_route.odb \
	$(ECO_RESULTS)/eco_4_fill.odb $(ECO_RESULTS)/eco_5_timing.spef $(ECO_RESULTS)/1_synth.odb \
	$(ECO_WORK)/6_final.def $(ECO_BUILD)/6_final.def
$(ECO_STEPS): private BUILD_ROOT := $(ECO_ROOT)

# $(call eco_step,NAME,SCRIPT,VARIABLES): one step of the layout; its log
# must end with the step's done line
define eco_step
	@mkdir -p $(ECO_LOGS) $(ECO_RESULTS)
	rm -f $@
	$(3) ECO_PREFIX=$(ECO_PREFIX) \
	  $(call pnr_steps,$(TOP),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1)) > $(ECO_LOGS)/$(1).log 2>&1; \
	  grep -q '^eco [a-z]*: done' $(ECO_LOGS)/$(1).log \
	  || (tail -20 $(ECO_LOGS)/$(1).log; echo "$(1): the step did not finish"; rm -f $@; exit 1)
	@grep -E '^eco [a-z]*: ' $(ECO_LOGS)/$(1).log | grep -Ev ': (removed fill|register|done)' || true
endef

$(ECO_STAMPS)/netlist.sha: $(ECO_SYNTH)/eco_plan.txt FORCE
	$(call stamp,$@,$(ECO_START_DB) $< $(TOP_FLOW)/eco_netlist.tcl $(TOP_SETTINGS))

$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_STAMPS)/netlist.sha
	$(call eco_step,eco_1_netlist,$(TOP_FLOW)/eco_netlist.tcl,ECO_INPUT_DB=$(ECO_START_DB) \
	  ECO_PLAN=$(ECO_SYNTH)/eco_plan.txt ECO_REMOVED=$(ECO_RESULTS)/eco_removed_gates.txt \
	  ECO_TOUCHED=$(ECO_RESULTS)/eco_touched_nets.txt ECO_OUTPUT_DB=$@)

# setup margin of the cone repair on placement estimates, in ns
ECO_REPAIR_MARGIN := 0.5

$(ECO_STAMPS)/place.sha: $(ECO_RESULTS)/eco_1_netlist.odb FORCE
	@echo "ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN)" > $(ECO_STAMPS)/place_settings.txt
	$(call stamp,$@,$< $(ECO_STAMPS)/place_settings.txt $(TOP_FLOW)/eco_place.tcl $(SDC_$(TOP)) $(TOP_SETTINGS))

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_STAMPS)/place.sha
	$(call eco_step,eco_2_place,$(TOP_FLOW)/eco_place.tcl,ECO_INPUT_DB=$(ECO_RESULTS)/eco_1_netlist.odb \
	  ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) ECO_REMOVED=$(ECO_RESULTS)/eco_removed_fill.txt ECO_OUTPUT_DB=$@)

$(ECO_STAMPS)/route.sha: $(ECO_RESULTS)/eco_2_place.odb FORCE
	$(call stamp,$@,$< $(ECO_RESULTS)/eco_touched_nets.txt $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/routing.tcl)

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_STAMPS)/route.sha
	$(call eco_step,eco_3_route,$(TOP_FLOW)/eco_route.tcl,ECO_INPUT_DB=$(ECO_RESULTS)/eco_2_place.odb \
	  ECO_TOUCHED=$(ECO_RESULTS)/eco_touched_nets.txt ECO_DIODE=sg13g2_antennanp ECO_OUTPUT_DB=$@)

$(ECO_STAMPS)/fill.sha: $(ECO_RESULTS)/eco_3_route.odb FORCE
	$(call stamp,$@,$< $(ECO_RESULTS)/eco_removed_gates.txt $(ECO_RESULTS)/eco_removed_fill.txt $(TOP_FLOW)/eco_fill.tcl)

$(ECO_RESULTS)/eco_4_fill.odb: $(ECO_STAMPS)/fill.sha
	$(call eco_step,eco_4_fill,$(TOP_FLOW)/eco_fill.tcl,ECO_INPUT_DB=$(ECO_RESULTS)/eco_3_route.odb \
	  ECO_FREED="$(ECO_RESULTS)/eco_removed_gates.txt $(ECO_RESULTS)/eco_removed_fill.txt" ECO_OUTPUT_DB=$@)

$(ECO_STAMPS)/timing.sha: $(ECO_RESULTS)/eco_4_fill.odb FORCE
	$(call stamp,$@,$< $(SDC_$(TOP)) $(TOP_FLOW)/eco_timing.tcl $(PART_VIEW_FILES))

$(ECO_RESULTS)/eco_5_timing.spef: $(ECO_STAMPS)/timing.sha
	$(call eco_step,eco_5_timing,$(TOP_FLOW)/eco_timing.tcl,ECO_INPUT_DB=$(ECO_RESULTS)/eco_4_fill.odb \
	  ECO_PLAN=$(ECO_SYNTH)/eco_plan.txt ECO_SPEF=$@)

# finish as the flow finishes: the report step writes 6_final.odb, .v and
# .spef from 6_1_fill.odb, then the GDS with fixed dates and the DEF
$(ECO_STAMPS)/finish.sha: $(ECO_RESULTS)/eco_5_timing.spef FORCE
	$(call stamp,$@,$(ECO_RESULTS)/eco_4_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_SETTINGS) $(PART_VIEW_FILES))

$(ECO_WORK)/6_final.def: $(ECO_STAMPS)/finish.sha
	rm -f $@
	cp $(ECO_RESULTS)/eco_4_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@mkdir -p $(ECO_WORK)/logs
	$(call pnr_steps,$(TOP),do-6_report do-gds) > $(ECO_LOGS)/finish.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/finish.log; exit 1)
	$(PYTHON) scripts/gds_fixed_time.py $(ECO_RESULTS)/6_final.gds
	$(call pnr_def,$(TOP),6_final)

# the layout and GDS where sign-off reads them
$(ECO_BUILD)/6_final.def: $(ECO_WORK)/6_final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/6_final.gds
	cp $< $@

# The block's GDS with the partitions and banks merged in, made by the
# hand-off's own rule in a folder of the ECO. That rule's target name is
# the same, so it is reached through a second make.
ECO_HANDOFF := $(ECO_BUILD)/handoff

.PHONY: eco-gds
eco-gds: $(ECO_BUILD)/6_final.def
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_TOP_DIR=$(ECO_RESULTS) $(ECO_HANDOFF)/$(TOP).gds

eco-layout: $(ECO_BUILD)/6_final.def eco-gds

# frozen exceptions and goals of the sign-off configuration, from the
# removed lists and the plan
eco-except: $(ECO_BUILD)/6_final.def
	$(PYTHON) scripts/eco_except.py --config signoff/rdo_top_eco.toml --target eco-except \
	  --plan $(ECO_SYNTH)/eco_plan.txt \
	  --removed $(ECO_RESULTS)/eco_removed_gates.txt --removed $(ECO_RESULTS)/eco_removed_fill.txt

# equivalence of the ECO database with the changed RTL, in the steps of
# equivalence-top: the first database is the changed netlist as the router
# reads it
$(ECO_RESULTS)/1_synth.odb: $(ECO_SYNTH)/$(TOP).v
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/1_2_yosys.v
	cp $(SDC_$(TOP)) $(ECO_RESULTS)/1_2_yosys.sdc
	$(call pnr_steps,$(TOP),do-1_synth) > $(ECO_LOGS)/import.log 2>&1 || (tail -20 $(ECO_LOGS)/import.log; exit 1)

eco-equivalence: $(ECO_BUILD)/6_final.def $(ECO_RESULTS)/1_synth.odb
	$(call equivalence_rtl,$(TOP),$(ECO_RTL_DIR),$(ECO_SYNTH),$(ECO_RESULTS)/1_synth.odb,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/equivalence)

# the ECO's GDS streamed once more from its final database must equal the
# flow's byte for byte
ECO_GDS_REPEAT := $(ECO_BUILD)/gds_repeat

.PHONY: eco-gds-repeat
eco-gds-repeat: private BUILD_ROOT := $(ECO_ROOT)
eco-gds-repeat: $(ECO_BUILD)/6_final.def
	@rm -rf $(ECO_GDS_REPEAT) && mkdir -p $(ECO_GDS_REPEAT)
	@$(call gds_stream,$(TOP),$(ECO_GDS_REPEAT)/$(TOP).gds)
	@$(PYTHON) scripts/gds_fixed_time.py $(ECO_GDS_REPEAT)/$(TOP).gds
	@sha256sum $(ECO_RESULTS)/6_final.gds $(ECO_GDS_REPEAT)/$(TOP).gds | tee $(ECO_GDS_REPEAT)/sums.txt
	@cmp -s $(ECO_RESULTS)/6_final.gds $(ECO_GDS_REPEAT)/$(TOP).gds && echo "eco-gds-repeat: PASS" \
	  || { echo "eco-gds-repeat: FAIL (a second stream differs)"; exit 1; }
