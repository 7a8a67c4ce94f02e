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
HANDOFF_TOP_DIR ?= $(TOP_RESULTS)
HANDOFF_PART_DIR ?= $(PART_RESULTS)
HANDOFF_PART_VIEWS ?= $(PART_VIEWS)
HANDOFF_MODES := func shift capture

HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_slow.lib
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_typ.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
	$(HANDOFF_PART_VIEWS)/$(PART)_fast.lib

HANDOFF_FILES := $(TOP).gds $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
	$(TOP).v $(PART).v $(TOP).spef $(PART).spef \
	$(foreach level,$(TOP) $(PART),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

HANDOFF_SOURCES = $(foreach file,gds odb v spef,$(HANDOFF_TOP_DIR)/6_final.$(file)) \
	$(foreach file,v spef,$(HANDOFF_PART_DIR)/6_final.$(file)) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib) \
	$(SDC_$(TOP)) $(SDC_$(PART))

# a change of source folder redoes every view
$(HANDOFF_WORK)/sources.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(HANDOFF_TOP_DIR) $(HANDOFF_PART_DIR) $(HANDOFF_PART_VIEWS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_WORK)/sources.txt
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_TOP_DIR)/6_final.v $(HANDOFF_WORK)/sources.txt
	cp $< $@

$(HANDOFF_DIR)/$(PART).v: $(HANDOFF_PART_DIR)/6_final.v $(HANDOFF_WORK)/sources.txt
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_WORK)/sources.txt
	cp $< $@

$(HANDOFF_DIR)/$(PART).spef: $(HANDOFF_PART_DIR)/6_final.spef $(HANDOFF_WORK)/sources.txt
	cp $< $@

# each mode's constraints set the mode and the built tree ahead of the
# project's constraints file
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(SDC_$(1)) $(HANDOFF_WORK)/sources.txt
	{ echo "set ::SIGNOFF_MODE $(2)"; echo "set ::clock_tree_built 1"; cat $$<; } > $$@
endef
$(foreach level,$(TOP) $(PART),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_TOP_DIR)/6_final.odb $(FLOW_COMMON)/views.tcl $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@
	VIEW_KIND=lef VIEW_DB=$< VIEW_FILE=$@ \
	  $(call pnr_script,handoff,$(FLOW_COMMON)/views.tcl,view_lef)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
	  $(SDC_$(TOP)) $(HANDOFF_PART_VIEWS)/$(PART)_%.lib $(FLOW_COMMON)/views.tcl \
	  $(HANDOFF_WORK)/sources.txt
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@
	VIEW_KIND=lib VIEW_DB=$(HANDOFF_TOP_DIR)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_DIR)/6_final.spef \
	  VIEW_SDC=$(SDC_$(TOP)) VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_FILE=$@ \
	  SIGNOFF_MODE=func FREE_TEST_PINS=1 \
	  $(call pnr_script,handoff,$(FLOW_COMMON)/views.tcl,view_$*)
	@grep -E "^worst slack" $(HANDOFF_DIR)/logs/view_$*.log

# $(call handoff_verify,DIR): every file of the hand-off is there and not
# empty, and the abstract and models describe the top
define handoff_verify
	missing=; empty=; foreign=; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -e $(1)/$$file ]; then missing="$$missing $$file"; \
	  elif [ ! -s $(1)/$$file ]; then empty="$$empty $$file"; \
	  else case $$file in \
	    *.lib) grep -Eq '^ *cell *\( *"?$(TOP)"? *\)' $(1)/$$file || foreign="$$foreign $$file";; \
	    *.lef) grep -q '^MACRO $(TOP)$$' $(1)/$$file || foreign="$$foreign $$file";; \
	  esac; fi; \
	done; \
	faults="$${missing:+missing:$$missing; }$${empty:+empty:$$empty; }$${foreign:+no $(TOP) in:$$foreign; }"; \
	if [ -n "$$faults" ]; then rm -f $(1)/MANIFEST.txt; echo "handoff: FAIL ($${faults%; })"; exit 1; fi
endef

.PHONY: handoff handoff-files handoff-bad
handoff-files: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-files; \
	absent=; for file in $(HANDOFF_SOURCES); do [ -s $$file ] || absent="$$absent $$file"; done; \
	if [ -n "$$absent" ]; then echo "handoff: FAIL (no source:$$absent)"; exit 1; fi; \
	$(call handoff_verify,$(HANDOFF_DIR)); \
	commit=$$(git -C $(CURDIR) rev-parse HEAD) || { echo "handoff: FAIL (no commit)"; exit 1; }; \
	changes=$$(git -C $(CURDIR) status --porcelain --untracked-files=no | wc -l); \
	{ echo "# commit $$commit$$( [ $$changes -eq 0 ] || echo ", $$changes tracked files changed")"; \
	  echo "# $(TOP) from $(HANDOFF_TOP_DIR)"; \
	  echo "# $(PART) from $(HANDOFF_PART_DIR), views from $(HANDOFF_PART_VIEWS)"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES)); } > $(HANDOFF_DIR)/MANIFEST.txt.new \
	  || { echo "handoff: FAIL (manifest)"; exit 1; }; \
	mv $(HANDOFF_DIR)/MANIFEST.txt.new $(HANDOFF_DIR)/MANIFEST.txt; \
	echo "handoff: PASS ($(words $(HANDOFF_FILES)) files, commit $$commit)"

# a hand-off with one view missing, one empty and one model of another
# cell must be rejected with exactly those three named
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
HANDOFF_BAD_VERDICT := handoff: FAIL (missing: $(TOP).lef; empty: $(TOP)_typ.lib; no $(TOP) in: $(TOP)_fast.lib)

handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@for file in $(HANDOFF_FILES); do echo "cell ($(TOP)) {" > $(HANDOFF_BAD_DIR)/$$file; done
	@rm $(HANDOFF_BAD_DIR)/$(TOP).lef
	@: > $(HANDOFF_BAD_DIR)/$(TOP)_typ.lib
	@echo "cell ($(PART)) {" > $(HANDOFF_BAD_DIR)/$(TOP)_fast.lib
	@verdict=$$($(call handoff_verify,$(HANDOFF_BAD_DIR))); echo "$$verdict"; \
	if [ "$$verdict" = '$(HANDOFF_BAD_VERDICT)' ]; then echo "handoff-bad: PASS"; \
	else echo "handoff-bad: FAIL (the broken hand-off was not rejected as expected)"; exit 1; fi
