KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# TopMetal2 beside wide lines
TM2_DIR := $(BUILD_ROOT)/tm2
TM2_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TM2_GDS ?= $(TOP_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.gds
TM2_CHECK = $(KLAYOUT_PYTHON) $(CURDIR)/scripts/tm2_spacing.py --layer-map $(TM2_LAYER_MAP)

.PHONY: tm2-spacing tm2-spacing-bad
tm2-spacing:
	@mkdir -p $(TM2_DIR)
	@$(TM2_CHECK) --report $(TM2_DIR)/tm2_spacing.txt $(TM2_GDS) > $(TM2_DIR)/tm2_spacing.log 2>&1; \
	status=$$?; cat $(TM2_DIR)/tm2_spacing.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(TM2_DIR)/tm2_spacing.log | grep -q '^tm2-spacing: PASS'; then exit 0; fi; \
	tail -n 1 $(TM2_DIR)/tm2_spacing.log | grep -q '^tm2-spacing: FAIL' || echo "tm2-spacing: FAIL (no verdict, exit $$status)"; \
	exit 1

# the generated case holds one pair that breaks the rule, at (30, 8) um
TM2_BAD_DIR := $(TM2_DIR)/bad
TM2_BAD_VERDICT := tm2-spacing: FAIL (1 pair too close, worst 4.000 um in tm2_bad at (30.000, 8.000) um

tm2-spacing-bad:
	@rm -rf $(TM2_BAD_DIR) && mkdir -p $(TM2_BAD_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/tm2_bad/make_gds.py --out $(TM2_BAD_DIR)/tm2_bad.gds \
	  || { echo "tm2-spacing-bad: FAIL (case not generated)"; exit 1; }
	@$(TM2_CHECK) --report $(TM2_BAD_DIR)/tm2_spacing.txt $(TM2_BAD_DIR)/tm2_bad.gds > $(TM2_BAD_DIR)/tm2_spacing.log 2>&1; \
	status=$$?; cat $(TM2_BAD_DIR)/tm2_spacing.log; \
	if [ $$status -ne 0 ] && tail -n 1 $(TM2_BAD_DIR)/tm2_spacing.log | grep -qF '$(TM2_BAD_VERDICT)'; then \
	  echo "tm2-spacing-bad: PASS"; \
	else echo "tm2-spacing-bad: FAIL (the bad pair alone was not rejected, exit $$status)"; exit 1; fi

# hand-off views of the whole block
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_WORK_NAME = $(patsubst $(BUILD_ROOT)/%,%,$(HANDOFF_WORK))
HANDOFF_TOP_DIR ?= $(TOP_RESULTS)
HANDOFF_PART_DIR ?= $(PART_RESULTS)
HANDOFF_PART_VIEWS ?= $(PART_VIEWS)
HANDOFF_SCRIPTS := $(CURDIR)/scripts/handoff
HANDOFF_MODES := func shift capture
HANDOFF_LOADS := shift workload
HANDOFF_RAILS := VDD VSS
HANDOFF_TAP_LAYER := TopMetal2

HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_slow.lib
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_typ.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_fast.lib

# $(call handoff_libs,LEVEL,CORNER): the libraries that time a level, and
# what a view made with them depends on
handoff_libs = $(if $(filter $(TOP),$(1)),$(HANDOFF_LIBS_$(2)),$(VIEW_LIBS_$(2)))
handoff_lib_inputs = $(filter-out $(HANDOFF_PART_VIEWS)/%,$(call handoff_libs,$(1),$(2))) \
	$(if $(filter $(TOP),$(1)),$(HANDOFF_VIEWS_STAMP))
HANDOFF_RESULTS_$(TOP) = $(HANDOFF_TOP_DIR)
HANDOFF_RESULTS_$(PART) = $(HANDOFF_PART_DIR)

HANDOFF_SDCS := $(foreach level,$(TOP) $(PART),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(VIEW_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_IR_MAPS := $(foreach level,$(TOP) $(PART),$(foreach load,$(HANDOFF_LOADS),\
	$(foreach rail,$(HANDOFF_RAILS),ir/$(level)_$(load)_$(rail).png ir/$(level)_$(load)_$(rail).txt)))
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(PART)_$(corner).lib) \
	$(TOP).v $(PART).v $(TOP).lvs.v $(PART).lvs.v $(TOP).spef $(PART).spef $(HANDOFF_SDCS) \
	ir/ir_drop.csv $(HANDOFF_IR_MAPS)

HANDOFF_SOURCES = $(foreach file,gds odb spef,$(HANDOFF_TOP_DIR)/6_final.$(file)) \
	$(foreach file,gds odb spef,$(HANDOFF_PART_DIR)/6_final.$(file)) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib) \
	$(HANDOFF_PART_VIEWS)/$(PART).lef $(SDC_$(TOP)) $(SDC_$(PART))

# a change of source folder redoes every view
$(HANDOFF_WORK)/sources.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(HANDOFF_TOP_DIR) $(HANDOFF_PART_DIR) $(HANDOFF_PART_VIEWS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The partition's views are taken as they stand and followed by their sums,
# since the flow's own rules for them would start the partition's flow.
HANDOFF_VIEWS_STAMP := $(HANDOFF_WORK)/views.sha

$(HANDOFF_VIEWS_STAMP): FORCE
	$(call stamp,$@,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib))

# $(call handoff_made,FILES,INPUTS): the commit that made each file, and
# those of its committed inputs that differ from that commit
define handoff_made
	@mkdir -p $(HANDOFF_WORK)/made
	@changed=$$(git -C $(CURDIR) status --porcelain -- $(2) | cut -c4- | tr '\n' ' '); \
	commit=$$(git -C $(CURDIR) rev-parse --short=12 HEAD)$${changed:+ +changes: $${changed% }}; \
	for file in $(1); do echo "$$commit" > $(HANDOFF_WORK)/made/$$(echo $$file | tr / -).commit; done
endef

# parasitics and the partition's timing views as they are
# $(call handoff_copy,FILE,SOURCE,PREREQUISITE)
define handoff_copy
$(HANDOFF_DIR)/$(1): $(3) $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $(2) $$@
	$$(call handoff_made,$(1),handoff.mk)
endef
$(eval $(call handoff_copy,$(TOP).spef,$(HANDOFF_TOP_DIR)/6_final.spef,$(HANDOFF_TOP_DIR)/6_final.spef))
$(eval $(call handoff_copy,$(PART).spef,$(HANDOFF_PART_DIR)/6_final.spef,$(HANDOFF_PART_DIR)/6_final.spef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(PART)_$(corner).lib,\
	$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib,$(HANDOFF_VIEWS_STAMP))))

# Two netlists of each level from its final database, both with every
# instance that has a signal pin: LEVEL.v for timing with the parasitics,
# LEVEL.lvs.v with the supply pins as well for the chip's LVS. The flow's own
# netlist leaves the antenna diodes out, which the parasitics and the GDS hold.
define handoff_netlists
$(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).lvs.v &: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_SCRIPTS)/netlist.tcl \
	  $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@rm -f $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).lvs.v
	@NETLIST_DB=$$< NETLIST_FILE=$(HANDOFF_DIR)/$(1).v.new NETLIST_LVS_FILE=$(HANDOFF_DIR)/$(1).lvs.v.new \
	  $$(call pnr_script,$(HANDOFF_WORK_NAME),$(HANDOFF_SCRIPTS)/netlist.tcl,netlist_$(1)) \
	  || { rm -f $(HANDOFF_DIR)/$(1).v.new $(HANDOFF_DIR)/$(1).lvs.v.new; exit 1; }
	@grep '^netlist: ' $(HANDOFF_WORK)/logs/netlist_$(1).log | sed 's/^netlist:/$(1):/'
	@mv $(HANDOFF_DIR)/$(1).v.new $(HANDOFF_DIR)/$(1).v && mv $(HANDOFF_DIR)/$(1).lvs.v.new $(HANDOFF_DIR)/$(1).lvs.v
	$$(call handoff_made,$(1).v $(1).lvs.v,handoff.mk scripts/handoff/netlist.tcl)
endef
$(foreach level,$(TOP) $(PART),$(eval $(call handoff_netlists,$(level))))

# every instance pin and port of a level's database with its net
define handoff_connections
$(HANDOFF_WORK)/$(1).connections: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_SCRIPTS)/connections.tcl \
	  $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $$@
	@CONNECTIONS_DB=$$< CONNECTIONS_FILE=$$@.new \
	  $$(call pnr_script,$(HANDOFF_WORK_NAME),$(HANDOFF_SCRIPTS)/connections.tcl,connections_$(1)) \
	  || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(TOP) $(PART),$(eval $(call handoff_connections,$(level))))

# outline, macros, ports and supply pins of each level, from its database
define handoff_facts
$(HANDOFF_WORK)/$(1).facts: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_SCRIPTS)/layout_facts.tcl \
	  $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $$@
	@FACTS_DB=$$< FACTS_FILE=$$@ \
	  $$(call pnr_script,$(HANDOFF_WORK_NAME),$(HANDOFF_SCRIPTS)/layout_facts.tcl,facts_$(1)) || { rm -f $$@; exit 1; }
endef
$(foreach level,$(TOP) $(PART),$(eval $(call handoff_facts,$(level))))

# The top's final GDS must hold each partition and macro as drawn in its own
# GDS, at the database's places. Cells left as bare references are read in
# from that GDS.
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_PART_DIR)/6_final.gds \
	  $(HANDOFF_WORK)/$(TOP).facts $(HANDOFF_SCRIPTS)/gds.py scripts/gds_fixed_time.py $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $@ $@.new
	@$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds.py --design $(TOP) --gds $< --facts $(HANDOFF_WORK)/$(TOP).facts \
	  --block $(PART)=$(HANDOFF_PART_DIR)/6_final.gds \
	  $(foreach m,$(MACROS_$(TOP)),--block $(m)=$(PLATFORM_DIR)/gds/$(m).gds) \
	  --out $@.new > $(HANDOFF_WORK)/logs/gds.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/logs/gds.log; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi
	@$(PYTHON) scripts/gds_fixed_time.py $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	$(call handoff_made,$(TOP).gds,handoff.mk scripts/handoff/gds.py scripts/handoff/layout_facts.tcl scripts/gds_fixed_time.py)

# The abstract, with the antenna areas of the layout on every signal pin and
# checked against the database. The gate and diffusion areas that a port's
# net reaches inside are summed from the cells' LEF over the database's
# connections. Where the writer gave them they must agree, and the pins that
# it left bare (inputs that reach nothing) are completed.
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lef/$(m).lef) \
	$(HANDOFF_PART_VIEWS)/$(PART).lef
HANDOFF_LEF_INPUTS := handoff.mk flow/common/views.tcl scripts/handoff/connections.tcl scripts/handoff/antenna.py \
	scripts/handoff/check_lef.py

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_TOP_DIR)/6_final.odb $(FLOW_COMMON)/views.tcl $(HANDOFF_WORK)/$(TOP).facts \
	  $(HANDOFF_WORK)/$(TOP).connections $(HANDOFF_CELL_LEFS) $(HANDOFF_SCRIPTS)/antenna.py \
	  $(HANDOFF_SCRIPTS)/check_lef.py $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $@ $@.new $(HANDOFF_WORK)/$(TOP).abstract.lef
	VIEW_KIND=lef VIEW_DB=$< VIEW_FILE=$(HANDOFF_WORK)/$(TOP).abstract.lef \
	  $(call pnr_script,$(HANDOFF_WORK_NAME),$(FLOW_COMMON)/views.tcl,view_lef) || exit 1
	@$(PYTHON) $(HANDOFF_SCRIPTS)/antenna.py --abstract $(HANDOFF_WORK)/$(TOP).abstract.lef \
	  --connections $(HANDOFF_WORK)/$(TOP).connections $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --out $@.new --table $(HANDOFF_WORK)/$(TOP).antenna || { rm -f $@.new; exit 1; }
	@$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $@.new --design $(TOP) \
	  --facts $(HANDOFF_WORK)/$(TOP).facts --tap-layer $(HANDOFF_TAP_LAYER) \
	  --antenna $(HANDOFF_WORK)/$(TOP).antenna || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	$(call handoff_made,$(TOP).lef,$(HANDOFF_LEF_INPUTS))

# one timing model a corner, each in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
	  $(SDC_$(TOP)) $(HANDOFF_VIEWS_STAMP) $(FLOW_COMMON)/views.tcl $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	rm -f $@
	VIEW_KIND=lib VIEW_DB=$(HANDOFF_TOP_DIR)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_DIR)/6_final.spef \
	  VIEW_SDC=$(SDC_$(TOP)) VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_FILE=$@ \
	  SIGNOFF_MODE=func FREE_TEST_PINS=1 \
	  $(call pnr_script,$(HANDOFF_WORK_NAME),$(FLOW_COMMON)/views.tcl,view_$*) || { rm -f $@; exit 1; }
	@grep -E "^worst slack" $(HANDOFF_WORK)/logs/view_$*.log
	$(call handoff_made,$(notdir $@),handoff.mk flow/common/views.tcl $(SDC_$(TOP)))

# Constraints a mode and corner that need no other file: the port budgets
# are written as numbers from the clock arrivals of the layout, in one
# session each, with only that corner's libraries.
define handoff_constraints
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
	  $(SDC_$(1)) $(HANDOFF_SCRIPTS)/constraints.tcl $(call handoff_lib_inputs,$(1),$(3)) $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)/logs
	@rm -f $$@
	@HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(SDC_$(1)) HANDOFF_OUT=$$@ \
	  HANDOFF_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	  $$(call pnr_script,$(HANDOFF_WORK_NAME),$(HANDOFF_SCRIPTS)/constraints.tcl,sdc_$(1)_$(2)_$(3)) \
	  || { rm -f $$@; exit 1; }
	@grep '^handoff constraints:' $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log | sed 's/^handoff constraints:/$(1)/'
	$$(call handoff_made,sdc/$(1)_$(2)_$(3).sdc,handoff.mk scripts/handoff/constraints.tcl $(SDC_$(1)))
endef
$(foreach level,$(TOP) $(PART),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Static IR drop of both levels and loads, by the project's own analysis in
# a folder of the hand-off. Its verdict stands: a drop over the limit fails
# the hand-off too.
HANDOFF_IR_NAME = $(HANDOFF_WORK_NAME)/ir
HANDOFF_IR_WORK = $(BUILD_ROOT)/$(HANDOFF_IR_NAME)
HANDOFF_IR_INPUTS := ir.mk scripts/ir_drop.tcl scripts/ir_activity.py $(RTL_FILES) \
	$(wildcard tb/*.f tb/*.sv tb/*.svh model/*.sv)

$(HANDOFF_IR_WORK)/ir_drop.csv: $(foreach file,odb spef,$(HANDOFF_TOP_DIR)/6_final.$(file) \
	  $(HANDOFF_PART_DIR)/6_final.$(file)) $(HANDOFF_VIEWS_STAMP) $(HANDOFF_IR_INPUTS) \
	  $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $@
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-drop IR_NAME=$(HANDOFF_IR_NAME) \
	  IR_TOP_DIR=$(HANDOFF_TOP_DIR) IR_PART_DIR=$(HANDOFF_PART_DIR) IR_VIEWS_DIR=$(HANDOFF_PART_VIEWS) \
	  > $(HANDOFF_WORK)/logs/ir_drop.log 2>&1; status=$$?; \
	grep -E '^(VDD|VSS): heavier|^ir-drop: ' $(HANDOFF_WORK)/logs/ir_drop.log; \
	if [ $$status -ne 0 ]; then rm -f $@; echo "ir-drop did not pass, see $(HANDOFF_WORK)/logs/ir_drop.log"; exit 1; fi

# a picture and a grid of each rail and load, for the top and the partition
# whose analysis gave the largest drop
HANDOFF_IR_TARGETS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_IR_MAPS) ir/ir_drop.csv)

$(HANDOFF_IR_TARGETS) &: $(HANDOFF_IR_WORK)/ir_drop.csv $(HANDOFF_WORK)/$(TOP).facts $(HANDOFF_WORK)/$(PART).facts \
	  $(HANDOFF_SCRIPTS)/ir_map.py
	@mkdir -p $(HANDOFF_DIR)/ir
	@rm -f $(HANDOFF_IR_TARGETS)
	@for level in top partition; do \
	  design=$$(if [ $$level = top ]; then echo $(TOP); else echo $(PART); fi); \
	  for load in $(HANDOFF_LOADS); do for rail in $(HANDOFF_RAILS); do \
	    stem=$(HANDOFF_DIR)/ir/$${design}_$${load}_$${rail}; \
	    $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/ir_map.py --grid-dir $(HANDOFF_IR_WORK)/grid \
	      --results-dir $(HANDOFF_IR_WORK)/results --level $$level --load $$load --rail $$rail \
	      --design $$design --facts $(HANDOFF_WORK)/$$design.facts --toggle $(IR_TOGGLE) \
	      --png $$stem.new.png --text $$stem.new.txt \
	      || exit 1; \
	    mv $$stem.new.png $$stem.png && mv $$stem.new.txt $$stem.txt || exit 1; \
	  done; done; \
	done
	@cp $(HANDOFF_IR_WORK)/ir_drop.csv $(HANDOFF_DIR)/ir/ir_drop.csv
	$(call handoff_made,$(HANDOFF_IR_MAPS) ir/ir_drop.csv,handoff.mk scripts/handoff/ir_map.py $(HANDOFF_IR_INPUTS))

# $(call handoff_verify,DIR): every file of the hand-off is there and not
# empty, the models and the abstract describe their cells, the constraints
# stand alone and each map is a picture or holds its worst drop
define handoff_verify
	missing=; empty=; foreign=; dependent=; unread=; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -e $(1)/$$file ]; then missing="$$missing $$file"; \
	  elif [ ! -s $(1)/$$file ]; then empty="$$empty $$file"; \
	  else case $$file in \
	    *.lib) grep -Eq "^ *cell *\( *\"?$${file%_*}\"? *\)" $(1)/$$file || foreign="$$foreign $$file";; \
	    *.lef) grep -q '^MACRO $(TOP)$$' $(1)/$$file || foreign="$$foreign $$file";; \
	    *.v) grep -q "^module $${file%%.*} " $(1)/$$file || foreign="$$foreign $$file";; \
	    *.sdc) if grep -Ev '^[[:space:]]*#' $(1)/$$file \
	      | grep -Eq '(^|[[:space:];])source |at_mean_arrival|mean_clock_arrival|reference_pin' \
	      || ! grep -q '^set_input_delay' $(1)/$$file; then dependent="$$dependent $$file"; fi;; \
	    *.png) head -c 4 $(1)/$$file | grep -q PNG || unread="$$unread $$file";; \
	    ir/*.txt) grep -q '^# worst drop' $(1)/$$file || unread="$$unread $$file";; \
	  esac; fi; \
	done; \
	faults="$${missing:+missing:$$missing; }$${empty:+empty:$$empty; }$${foreign:+wrong cell in:$$foreign; }"; \
	faults="$$faults$${dependent:+not standalone:$$dependent; }$${unread:+no map in:$$unread; }"; \
	if [ -n "$$faults" ]; then rm -f $(1)/MANIFEST.txt; echo "handoff: FAIL ($${faults%; })"; exit 1; fi
endef

.PHONY: handoff handoff-files handoff-bad
handoff-files: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

handoff:
	@absent=; for file in $(HANDOFF_SOURCES); do [ -s $$file ] || absent="$$absent $$file"; done; \
	if [ -n "$$absent" ]; then echo "handoff: FAIL (no source:$$absent)"; exit 1; fi
	@mkdir -p $(HANDOFF_WORK) && sha256sum $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/sources.sha
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-files; built=$$?; \
	$(call handoff_verify,$(HANDOFF_DIR)); \
	if [ $$built -ne 0 ]; then rm -f $(HANDOFF_DIR)/MANIFEST.txt; echo "handoff: FAIL (a view was not made, see above)"; exit 1; fi; \
	changed=$$(sha256sum --quiet -c $(HANDOFF_WORK)/sources.sha 2>&1 | cut -d: -f1 | tr '\n' ' '); \
	if [ -n "$$changed" ]; then rm -f $(HANDOFF_DIR)/MANIFEST.txt; \
	  echo "handoff: FAIL (sources changed while the views were made: $${changed% })"; exit 1; fi; \
	commit=$$(git -C $(CURDIR) rev-parse HEAD) || { echo "handoff: FAIL (no commit)"; exit 1; }; \
	{ echo "# $(TOP) hand-off at commit $$commit"; \
	  echo "# $(TOP) from $(HANDOFF_TOP_DIR)"; \
	  echo "# $(PART) from $(HANDOFF_PART_DIR), views from $(HANDOFF_PART_VIEWS)"; \
	  sed 's/^/# source /' $(HANDOFF_WORK)/sources.sha; \
	  echo "# file, sha256, commit that made it (+changes: its committed inputs that differed from it)"; \
	  for file in $(HANDOFF_FILES); do \
	    made=$(HANDOFF_WORK)/made/$$(echo $$file | tr / -).commit; \
	    [ -s $$made ] || { echo "no commit recorded for $$file" >&2; exit 1; }; \
	    echo "$$file  $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -d' ' -f1)  $$(cat $$made)"; \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt.new || { echo "handoff: FAIL (manifest)"; exit 1; }; \
	mv $(HANDOFF_DIR)/MANIFEST.txt.new $(HANDOFF_DIR)/MANIFEST.txt; \
	echo "handoff: PASS ($(words $(HANDOFF_FILES)) files, commit $$commit)"

# A hand-off with one view missing, one empty, one model of another cell and
# one constraints file that sources the sign-off helper must be rejected
# with exactly those four named. The hand-written cases of the GDS, the
# abstract's taps, its antenna areas and a map must each be rejected for
# their own fault.
HANDOFF_BAD_DIR = $(HANDOFF_WORK)/bad
HANDOFF_BAD_VERDICT := handoff: FAIL (missing: $(TOP).lef; empty: $(TOP)_typ.lib; wrong cell in: $(TOP)_fast.lib; \
	not standalone: sdc/$(TOP)_capture_fast.sdc)
HANDOFF_BAD_CASES := $(HANDOFF_BAD_DIR)/cases

# $(call handoff_rejects,NAME,COMMAND,VERDICT)
define handoff_rejects
	@if $(2) > $(HANDOFF_BAD_CASES)/$(1).log 2>&1; then echo "$(1): not rejected"; \
	elif grep -qF '$(3)' $(HANDOFF_BAD_CASES)/$(1).log; then echo "$(1): rejected"; \
	else echo "$(1): failed for another reason (see $(HANDOFF_BAD_CASES)/$(1).log)"; fi \
	  | tee -a $(HANDOFF_BAD_CASES)/verdicts.txt
endef

handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_CASES)
	@for file in $(HANDOFF_FILES); do \
	  mkdir -p $$(dirname $(HANDOFF_BAD_DIR)/$$file); \
	  case $$file in \
	    *.lib) echo "cell ($${file%_*}) {";; \
	    *.lef) echo "MACRO $(TOP)";; \
	    *.v) echo "module $${file%%.*} (a);";; \
	    *.sdc) echo "set_input_delay 1.0 -clock core_clk [get_ports rst_n]";; \
	    *.png) printf '\211PNG\r\n';; \
	    *.txt) echo "# worst drop 1.0 mV";; \
	    *) echo "data";; \
	  esac > $(HANDOFF_BAD_DIR)/$$file; \
	done
	@rm $(HANDOFF_BAD_DIR)/$(TOP).lef
	@: > $(HANDOFF_BAD_DIR)/$(TOP)_typ.lib
	@echo "cell ($(PART)) {" > $(HANDOFF_BAD_DIR)/$(TOP)_fast.lib
	@echo "source /opt/signoff/sdc.tcl" >> $(HANDOFF_BAD_DIR)/sdc/$(TOP)_capture_fast.sdc
	@verdict=$$($(call handoff_verify,$(HANDOFF_BAD_DIR))); echo "$$verdict"; \
	if [ "$$verdict" = '$(HANDOFF_BAD_VERDICT)' ]; then echo "files: rejected"; else echo "files: not rejected"; fi \
	  | tee $(HANDOFF_BAD_CASES)/verdicts.txt
	@$(KLAYOUT_PYTHON) tests/cases/handoff_bad/make_case.py --out $(HANDOFF_BAD_CASES) \
	  || { echo "handoff-bad: FAIL (cases not generated)"; exit 1; }
	$(call handoff_rejects,gds,$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds.py --design top \
	  --gds $(HANDOFF_BAD_CASES)/top.gds --facts $(HANDOFF_BAD_CASES)/top.facts \
	  --block blk=$(HANDOFF_BAD_CASES)/blk.gds --out $(HANDOFF_BAD_CASES)/out.gds,blk differs from its GDS in 1 cells)
	$(call handoff_rejects,lef,$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_BAD_CASES)/top.lef \
	  --design top --facts $(HANDOFF_BAD_CASES)/lef.facts --tap-layer $(HANDOFF_TAP_LAYER) \
	  --antenna $(HANDOFF_BAD_CASES)/lef.antenna,VDD has 1 $(HANDOFF_TAP_LAYER) shapes)
	$(call handoff_rejects,antenna,$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py \
	  --lef $(HANDOFF_BAD_CASES)/antenna.lef --design top --facts $(HANDOFF_BAD_CASES)/antenna.facts \
	  --tap-layer $(HANDOFF_TAP_LAYER) --antenna $(HANDOFF_BAD_CASES)/antenna.antenna,antenna values missing on 1 of 2 signal pins (b))
	$(call handoff_rejects,map,$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/ir_map.py --grid-dir $(HANDOFF_BAD_CASES)/grid \
	  --results-dir $(HANDOFF_BAD_CASES)/results --level top --load shift --rail VDD --design top \
	  --facts $(HANDOFF_BAD_CASES)/top.facts --toggle $(IR_TOGGLE) --png $(HANDOFF_BAD_CASES)/map.png --text $(HANDOFF_BAD_CASES)/map.txt,worst drop 2.000 mV in the voltages)
	@rejected=$$(grep -c ': rejected$$' $(HANDOFF_BAD_CASES)/verdicts.txt); \
	if [ $$rejected -eq 5 ]; then echo "handoff-bad: PASS"; \
	else echo "handoff-bad: FAIL ($$rejected of 5 broken cases rejected)"; exit 1; fi

# Each view read back once by a tool that uses it: the abstract and the
# timing models in a wrapper that places the block as a macro, at every
# corner, and every constraints file on its level's netlist and parasitics,
# beside the design's own constraints read as sign-off reads them.
HANDOFF_READBACK_DIR = $(HANDOFF_WORK)/readback
HANDOFF_READBACK_TESTS := $(CURDIR)/tests/handoff

handoff_readback_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) \
	$(if $(filter $(TOP),$(1)),$(HANDOFF_PART_VIEWS)/$(PART).lef)
handoff_readback_libs = $(if $(filter $(TOP),$(1)),\
	$(filter-out $(HANDOFF_PART_VIEWS)/%,$(HANDOFF_LIBS_$(2))) $(HANDOFF_DIR)/$(PART)_$(2).lib,$(VIEW_LIBS_$(2)))

# $(call handoff_macro_readback,CORNER)
define handoff_macro_readback
	@READBACK_CORNER=$(1) READBACK_BLOCK=$(TOP) READBACK_PLATFORM=$(PLATFORM_DIR) \
	  READBACK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/$(TOP).lef" \
	  READBACK_LIBS="$(firstword $(VIEW_LIBS_$(1))) $(HANDOFF_DIR)/$(TOP)_$(1).lib" \
	  READBACK_NETLIST=$(HANDOFF_READBACK_TESTS)/test_top.v READBACK_SDC=$(HANDOFF_READBACK_TESTS)/test_top.sdc \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(HANDOFF_READBACK_TESTS)/macro_readback.tcl \
	  > $(HANDOFF_READBACK_DIR)/macro_$(1).log 2>&1; echo "macro $(1): exit $$?"

endef

# $(call handoff_sdc_readback,LEVEL,MODE,CORNER): the hand-off's file in the
# timer alone, the design's constraints in OpenROAD, whose database holds the
# macros that the arrival helper leaves out
define handoff_sdc_readback
	@READBACK_DESIGN=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_KIND=handoff READBACK_LEFS= \
	  READBACK_LIBS="$(call handoff_readback_libs,$(1),$(3))" READBACK_NETLIST=$(HANDOFF_DIR)/$(1).v \
	  READBACK_SPEF=$(HANDOFF_DIR)/$(1).spef READBACK_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc \
	  $(STA) -exit -no_init -threads $(THREADS) $(HANDOFF_READBACK_TESTS)/sdc_readback.tcl \
	  > $(HANDOFF_READBACK_DIR)/sdc_$(1)_$(2)_$(3)_handoff.log 2>&1; \
	READBACK_DESIGN=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_KIND=design \
	  READBACK_LEFS="$(call handoff_readback_lefs,$(1))" READBACK_LIBS="$(call handoff_libs,$(1),$(3))" \
	  READBACK_NETLIST=$(HANDOFF_DIR)/$(1).v READBACK_SPEF=$(HANDOFF_DIR)/$(1).spef READBACK_SDC=$(SDC_$(1)) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(HANDOFF_READBACK_TESTS)/sdc_readback.tcl \
	  > $(HANDOFF_READBACK_DIR)/sdc_$(1)_$(2)_$(3)_design.log 2>&1; echo "sdc $(1) $(2) $(3): done"

endef

# $(call handoff_netlist_readback,LEVEL): both netlists against a dump of the
# final database, and the parasitics read by the timer on the timing netlist
define handoff_netlist_readback
	@CONNECTIONS_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb CONNECTIONS_FILE=$(HANDOFF_READBACK_DIR)/$(1).connections \
	  $(call pnr_script,$(HANDOFF_READBACK_NAME),$(HANDOFF_SCRIPTS)/connections.tcl,connections_$(1)); \
	for kind in v lvs.v; do \
	  $(PYTHON) $(HANDOFF_READBACK_TESTS)/netlist_compare.py --netlist $(HANDOFF_DIR)/$(1).$$kind \
	    --connections $(HANDOFF_READBACK_DIR)/$(1).connections --label $(1).$$kind \
	    $$([ $$kind = v ] && echo --reference $(HANDOFF_RESULTS_$(1))/6_final.v || echo --supply) \
	    > $(HANDOFF_READBACK_DIR)/netlist_$(1)_$$kind.log 2>&1; \
	done; \
	READBACK_DESIGN=$(1) READBACK_LIBS="$(call handoff_readback_libs,$(1),slow)" \
	  READBACK_NETLIST=$(HANDOFF_DIR)/$(1).v READBACK_SPEF=$(HANDOFF_DIR)/$(1).spef \
	  $(STA) -exit -no_init -threads $(THREADS) $(HANDOFF_READBACK_TESTS)/spef_readback.tcl \
	  > $(HANDOFF_READBACK_DIR)/spef_$(1).log 2>&1; echo "netlists $(1): done"

endef

# The test top routed in detail at the slow corner, with straps from a rail a
# net to the block's supply taps, and the antenna check on the abstract's areas.
define handoff_route_readback
	@start=$$(date +%s); READBACK_BLOCK=$(TOP) READBACK_DIR=$(HANDOFF_READBACK_DIR) \
	  READBACK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/$(TOP).lef" \
	  READBACK_LIBS="$(firstword $(VIEW_LIBS_slow)) $(HANDOFF_DIR)/$(TOP)_slow.lib" \
	  READBACK_NETLIST=$(HANDOFF_READBACK_TESTS)/test_top.v READBACK_TRACKS=$(FLOW_COMMON)/tracks.tcl \
	  $(call pnr_script,$(HANDOFF_READBACK_NAME),$(HANDOFF_READBACK_TESTS)/route_readback.tcl,route); \
	echo "route time: $$(( $$(date +%s) - start )) s" >> $(HANDOFF_READBACK_DIR)/logs/route.log; \
	echo "route: done"

endef

STA ?= sta
HANDOFF_READBACK_NAME = $(HANDOFF_WORK_NAME)/readback
HANDOFF_READBACK_LEVELS ?= $(TOP) $(PART)
HANDOFF_READBACK_MODES ?= $(HANDOFF_MODES)
HANDOFF_READBACK_CORNERS ?= $(VIEW_CORNERS)

.PHONY: handoff-readback handoff-readback-bad
handoff-readback:
	@rm -rf $(HANDOFF_READBACK_DIR) && mkdir -p $(HANDOFF_READBACK_DIR)/logs
	@missing=; for file in $(HANDOFF_FILES); do [ -s $(HANDOFF_DIR)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff-readback: FAIL (no hand-off file:$$missing)"; exit 1; fi
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_macro_readback,$(corner)))
	$(handoff_route_readback)
	$(foreach level,$(HANDOFF_READBACK_LEVELS),$(call handoff_netlist_readback,$(level)))
	$(foreach level,$(HANDOFF_READBACK_LEVELS),$(foreach mode,$(HANDOFF_READBACK_MODES),\
	  $(foreach corner,$(HANDOFF_READBACK_CORNERS),$(call handoff_sdc_readback,$(level),$(mode),$(corner)))))
	@$(PYTHON) $(HANDOFF_READBACK_TESTS)/readback_summary.py --dir $(HANDOFF_READBACK_DIR) \
	  --macro-corners $(VIEW_CORNERS) --levels $(HANDOFF_READBACK_LEVELS) --modes $(HANDOFF_READBACK_MODES) \
	  --corners $(HANDOFF_READBACK_CORNERS) --netlist-levels $(HANDOFF_READBACK_LEVELS) \
	  --route --lef $(HANDOFF_DIR)/$(TOP).lef --out $(HANDOFF_READBACK_DIR)/summary.txt

# A copy of the hand-off whose fast model is the slow one, whose slow
# functional constraints give every input 0.1 ns less on the early side, whose
# timing netlist lacks one antenna diode and whose abstract has one front-end
# pin pulled under the block's obstructions and one input without antenna
# areas must be rejected for these five faults and nothing else. The diode is
# missed by the netlist's comparison and by the parasitics, the two pins by
# the routed test top.
HANDOFF_READBACK_BAD_DIR = $(HANDOFF_WORK)/readback_bad
HANDOFF_BAD_PIN := fe_data[2047]
HANDOFF_BAD_BARE_PIN := ser_ready

handoff-readback-bad:
	@rm -rf $(HANDOFF_READBACK_BAD_DIR) && mkdir -p $(HANDOFF_READBACK_BAD_DIR)/sdc $(HANDOFF_READBACK_BAD_DIR)/ir
	@for file in $(HANDOFF_FILES); do ln -s $(HANDOFF_DIR)/$$file $(HANDOFF_READBACK_BAD_DIR)/$$file; done
	@rm $(addprefix $(HANDOFF_READBACK_BAD_DIR)/,$(TOP)_fast.lib sdc/$(TOP)_func_slow.sdc $(TOP).v $(TOP).lef)
	@cp $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_READBACK_BAD_DIR)/$(TOP)_fast.lib
	@awk '/^set_input_delay / && / -min / { $$2 = sprintf("%.4f", $$2 - 0.1) } { print }' \
	  $(HANDOFF_DIR)/sdc/$(TOP)_func_slow.sdc > $(HANDOFF_READBACK_BAD_DIR)/sdc/$(TOP)_func_slow.sdc
	@$(PYTHON) tests/cases/handoff_bad/break_readback.py --netlist $(HANDOFF_DIR)/$(TOP).v \
	  --netlist-out $(HANDOFF_READBACK_BAD_DIR)/$(TOP).v --diode sg13g2_antennanp --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --lef-out $(HANDOFF_READBACK_BAD_DIR)/$(TOP).lef --pin '$(HANDOFF_BAD_PIN)' --bare '$(HANDOFF_BAD_BARE_PIN)' \
	  > $(HANDOFF_READBACK_BAD_DIR)/broken.txt \
	  || { echo "handoff-readback-bad: FAIL (case not made)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readback \
	  HANDOFF_DIR=$(HANDOFF_READBACK_BAD_DIR) HANDOFF_READBACK_LEVELS=$(TOP) HANDOFF_READBACK_MODES=func \
	  HANDOFF_READBACK_CORNERS=slow > $(HANDOFF_READBACK_BAD_DIR)/readback.log 2>&1; status=$$?; \
	diode=$$(sed -n 's/^dropped //p' $(HANDOFF_READBACK_BAD_DIR)/broken.txt); \
	zero=$$(grep -c 'ANTENNAGATEAREA 0\.0* ' $(HANDOFF_DIR)/$(TOP).lef); \
	problems=$(HANDOFF_READBACK_BAD_DIR)/problems.txt; \
	grep '^handoff-readback problem: ' $(HANDOFF_READBACK_BAD_DIR)/readback.log > $$problems; cat $$problems; \
	grep '^handoff-readback: ' $(HANDOFF_READBACK_BAD_DIR)/readback.log; \
	found=0; for expected in 'is not fast < typ < slow' '$(TOP)_func_slow: input slack off by 0.1' \
	  "$(TOP).v: 1 of the database's instances missing ($$diode sg13g2_antennanp)" \
	  "$(TOP).spef on $(TOP).v: nets or pins unmatched: " "instance $$diode:A not found" \
	  'route: DRC violations: ' 'net:fe_last inst:u_block' \
	  "route: the router finds $$(( zero + 1 )) pins without antenna areas, the abstract gives $$zero a zero area"; do \
	  grep -qF "$$expected" $$problems && found=$$((found + 1)) || echo "not named: $$expected"; \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq 8 ] && [ $$(wc -l < $$problems) -eq 6 ]; then echo "handoff-readback-bad: PASS"; \
	else echo "handoff-readback-bad: FAIL (the broken hand-off was not rejected for exactly its five faults)"; exit 1; fi

# A copy of the hand-off whose abstract gives one front-end pin a second
# port 20 um inside the block, under the obstructions of every layer, must be
# rejected by the routed test top for that port alone. The route closes on
# the port at the edge with no DRC violation or wiring fault and leaves the
# inner port bare. A single-port pin cannot serve: the router stops with an
# error where it finds no way into a pin, and reaches a pin under the
# obstructions of a routing layer through a short.
HANDOFF_READBACK_PIN_BAD_DIR = $(HANDOFF_WORK)/readback_pin_bad

.PHONY: handoff-readback-pin-bad
handoff-readback-pin-bad:
	@rm -rf $(HANDOFF_READBACK_PIN_BAD_DIR) && mkdir -p $(HANDOFF_READBACK_PIN_BAD_DIR)/sdc $(HANDOFF_READBACK_PIN_BAD_DIR)/ir
	@for file in $(HANDOFF_FILES); do ln -s $(HANDOFF_DIR)/$$file $(HANDOFF_READBACK_PIN_BAD_DIR)/$$file; done
	@rm $(HANDOFF_READBACK_PIN_BAD_DIR)/$(TOP).lef
	@$(PYTHON) tests/cases/handoff_bad/inner_port.py --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --lef-out $(HANDOFF_READBACK_PIN_BAD_DIR)/$(TOP).lef --pin '$(HANDOFF_BAD_PIN)' \
	  > $(HANDOFF_READBACK_PIN_BAD_DIR)/broken.txt \
	  || { echo "handoff-readback-pin-bad: FAIL (case not made)"; exit 1; }
	@cat $(HANDOFF_READBACK_PIN_BAD_DIR)/broken.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readback \
	  HANDOFF_DIR=$(HANDOFF_READBACK_PIN_BAD_DIR) HANDOFF_READBACK_LEVELS=$(TOP) HANDOFF_READBACK_MODES=func \
	  HANDOFF_READBACK_CORNERS=slow > $(HANDOFF_READBACK_PIN_BAD_DIR)/readback.log 2>&1; status=$$?; \
	route=$(HANDOFF_READBACK_PIN_BAD_DIR)/work/readback/logs/route.log; \
	problems=$(HANDOFF_READBACK_PIN_BAD_DIR)/problems.txt; \
	grep '^handoff-readback problem: ' $(HANDOFF_READBACK_PIN_BAD_DIR)/readback.log > $$problems; cat $$problems; \
	grep '^handoff-readback: ' $(HANDOFF_READBACK_PIN_BAD_DIR)/readback.log; \
	grep -E '^route (drc|wiring faults|unreached|time):' $$route; \
	found=0; for expected in '^route drc: 0$$' '^route wiring faults: 0$$' \
	  '^route unreached: $(subst [,\[,$(subst ],\],$(HANDOFF_BAD_PIN))) \('; do \
	  [ $$(grep -cE "$$expected" $$route) -eq 1 ] && found=$$((found + 1)) || echo "not found once in the route: $$expected"; \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq 3 ] && [ $$(grep -c '^route unreached: ' $$route) -eq 1 ] \
	  && [ $$(wc -l < $$problems) -eq 1 ] && grep -qF 'route: pins not reached: 1 ($(HANDOFF_BAD_PIN) (' $$problems; then \
	  echo "handoff-readback-pin-bad: PASS"; \
	else echo "handoff-readback-pin-bad: FAIL (the hand-off was not rejected for the bare port alone)"; exit 1; fi
