# metal-only trial change of the routed top
TRIAL_START_DB ?= $(TOP_RESULTS)/6_final.odb
TRIAL_START_DEF ?= $(TOP_BUILD)/6_final.def
TRIAL_START_SDC = $(TRIAL_START_DB:.odb=.sdc)
TRIAL_DIR := $(BUILD_ROOT)/trial
TRIAL_WORK := $(TRIAL_DIR)/work
TRIAL_THREADS := 4
TRIAL_VARIANT := trial
TRIAL_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/$(TOP)/$(TRIAL_VARIANT)
TRIAL_NETS = $(TRIAL_DIR)/changed_nets.txt
TRIAL_FORBIDDEN_LAYERS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# The partition's views must be those that the start layout was built
# with. They are given to the scratch session and to the flow's final steps
# (PARTITION_VIEWS of the level's configuration), so that a copy of the top
# can bring a copy of the views along.
TRIAL_PART_VIEWS ?= $(CURDIR)/build/$(PART)/views
TRIAL_PART_FILES = $(TRIAL_PART_VIEWS)/$(PART).lef $(TRIAL_PART_VIEWS)/$(PART).gds \
	$(foreach corner,$(VIEW_CORNERS),$(TRIAL_PART_VIEWS)/$(PART)_$(corner).lib)
TRIAL_LEFS = $(subst $(PART_VIEWS),$(TRIAL_PART_VIEWS),$(TOP_LEFS))

$(TRIAL_DIR)/%: THREADS = $(TRIAL_THREADS)

.PHONY: trial-layout
trial-layout: $(TRIAL_DIR)/trial.txt $(TRIAL_DIR)/6_final.gds
	@cat $<

# The start files are no prerequisites, since the flow's own rules would
# then rebuild them. Their sums are, and sha256sum fails on a missing file.
$(TRIAL_DIR)/stamps/start.sha: FORCE
	$(call stamp,$@,$(TRIAL_START_DB) $(TRIAL_START_SDC) $(TRIAL_START_DEF) $(TRIAL_LEFS) \
	  $(filter-out $(TRIAL_LEFS),$(TRIAL_PART_FILES)))

# session 1: netlist edits on the routed database
$(TRIAL_WORK)/patched.def: $(TRIAL_DIR)/stamps/start.sha $(TOP_FLOW)/trial_edit.tcl
	@mkdir -p $(TRIAL_WORK) $(TRIAL_DIR)/logs
	rm -f $@ $(TRIAL_NETS)
	TRIAL_START_DB=$(TRIAL_START_DB) TRIAL_START_DEF=$(TRIAL_START_DEF) TRIAL_PATCHED_DEF=$@ \
	  TRIAL_CHANGED_NETS=$(TRIAL_NETS) TRIAL_EDIT_SUMMARY=$(TRIAL_WORK)/edit.txt \
	  $(call pnr_script,trial,$(TOP_FLOW)/trial_edit.tcl,trial_edit)
	@sed -n 's/^trial: //p' $(TRIAL_DIR)/logs/trial_edit.log

# session 2: the changed nets alone, from the DEF
$(TRIAL_WORK)/scratch.def: $(TRIAL_WORK)/patched.def $(TOP_FLOW)/trial_route.tcl
	rm -f $@
	TRIAL_LEFS="$(TRIAL_LEFS)" TRIAL_PATCHED_DEF=$< TRIAL_CHANGED_NETS=$(TRIAL_NETS) \
	  TRIAL_DRC_REPORT=$(TRIAL_WORK)/route_drc.rpt TRIAL_SCRATCH_DEF=$@ \
	  $(call pnr_script,trial,$(TOP_FLOW)/trial_route.tcl,trial_route)
	@sed -n 's/^trial: //p' $(TRIAL_DIR)/logs/trial_route.log | tee $(TRIAL_WORK)/route.txt

$(TRIAL_WORK)/spliced.def: $(TRIAL_WORK)/scratch.def scripts/def_splice.py
	rm -f $@
	$(PYTHON) scripts/def_splice.py --patched $(TRIAL_WORK)/patched.def --scratch $< --nets $(TRIAL_NETS) --out $@

# session 3: the spliced nets onto the routed database, then the flow's
# final report and GDS merge in a variant of its own
$(TRIAL_DIR)/6_final.odb: $(TRIAL_WORK)/spliced.def $(TOP_FLOW)/trial_final.tcl
	rm -rf $(TRIAL_RESULTS) $(TOP_BUILD)/logs/ihp-sg13g2/$(TOP)/$(TRIAL_VARIANT) \
	  $(TOP_BUILD)/objects/ihp-sg13g2/$(TOP)/$(TRIAL_VARIANT) $(TOP_BUILD)/reports/ihp-sg13g2/$(TOP)/$(TRIAL_VARIANT)
	rm -f $@ $(TRIAL_DIR)/6_final.gds
	@mkdir -p $(TRIAL_RESULTS)
	TRIAL_START_DB=$(TRIAL_START_DB) TRIAL_CHANGED_NETS=$(TRIAL_NETS) TRIAL_SPLICED_DEF=$< \
	  TRIAL_WIRING_REPORT=$(TRIAL_WORK)/wiring.rpt TRIAL_FINAL_DRC_REPORT=$(TRIAL_WORK)/final_drc.rpt \
	  TRIAL_FILL_DB=$(TRIAL_RESULTS)/6_1_fill.odb \
	  $(call pnr_script,trial,$(TOP_FLOW)/trial_final.tcl,trial_final)
	cp $(TRIAL_START_SDC) $(TRIAL_RESULTS)/6_1_fill.sdc
	cp $(TRIAL_START_SDC) $(TRIAL_RESULTS)/6_final.sdc
	$(call pnr_steps,$(TOP),FLOW_VARIANT=$(TRIAL_VARIANT) PARTITION_VIEWS=$(TRIAL_PART_VIEWS) do-6_report do-gds) \
	  > $(TRIAL_DIR)/logs/flow.log 2>&1 || (tail -20 $(TRIAL_DIR)/logs/flow.log; exit 1)
	$(PYTHON) scripts/gds_fixed_time.py $(TRIAL_RESULTS)/6_final.gds
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_DIR)/6_final.gds
	cp $(TRIAL_RESULTS)/6_final.odb $@

$(TRIAL_DIR)/6_final.gds: $(TRIAL_DIR)/6_final.odb

$(TRIAL_DIR)/6_final.def: $(TRIAL_DIR)/6_final.odb
	rm -f $@
	ODB_FILE=$< DEF_FILE=$@ $(call pnr_script,trial,$(FLOW_HOME)/scripts/write_def.tcl,def_6_final)

# The final DEF must equal the spliced one, which shows that the third
# session and the final report changed nothing else.
$(TRIAL_DIR)/trial.txt: $(TRIAL_DIR)/6_final.def scripts/def_layers.py
	rm -f $@
	@cmp -s $(TRIAL_WORK)/spliced.def $< || { echo "trial: FAIL (the final DEF differs from the spliced DEF)"; exit 1; }
	@$(PYTHON) scripts/def_layers.py --base $(TRIAL_START_DEF) --trial $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --nets $(TRIAL_NETS) --forbid $(TRIAL_FORBIDDEN_LAYERS) \
	  --drc $(TRIAL_WORK)/route_drc.rpt --drc $(TRIAL_WORK)/final_drc.rpt --wiring $(TRIAL_WORK)/wiring.rpt \
	  > $(TRIAL_WORK)/layers.txt; status=$$?; \
	  if [ $$status -ne 0 ]; then cat $(TRIAL_WORK)/layers.txt; exit $$status; fi
	cat $(TRIAL_WORK)/edit.txt $(TRIAL_WORK)/route.txt $(TRIAL_WORK)/layers.txt > $@
