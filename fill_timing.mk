FILL_NAME ?= fill_timing
FILL_DIR = $(BUILD_ROOT)/$(FILL_NAME)
FILL_LEVELS ?= $(PART) $(TOP)
FILL_MODES ?= func shift capture
FILL_CORNERS ?= slow fast
FILL_STATES := before fill grounded
FILL_RULES ?= $(PLATFORM_DIR)/fill.json
FILL_HOOK ?=
FILL_DENSITY ?= yes

# An extraction that adds less than this share of the total capacitance, in
# percent, has not seen the fill.
FILL_MIN_ADDED ?= 0.1

# largest difference of the slack before fill from the sign-off record, ns
FILL_SIGNOFF_TOLERANCE ?= 0.05

# capacitance at the slow and fast corners, as sign-off scales the extraction
FILL_CAP_SCALE_slow := 1.12
FILL_CAP_SCALE_fast := 0.88

FILL_DB_$(PART) = $(PART_RESULTS)/6_final.odb
FILL_DB_$(TOP) = $(TOP_RESULTS)/6_final.odb
FILL_SDC_$(PART) = $(SDC_$(PART))
FILL_SDC_$(TOP) = $(SDC_$(TOP))
FILL_LIBS_$(PART)_slow = $(VIEW_LIBS_slow)
FILL_LIBS_$(PART)_fast = $(VIEW_LIBS_fast)
FILL_LIBS_$(TOP)_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PART_VIEWS)/$(PART)_slow.lib
FILL_LIBS_$(TOP)_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(PART_VIEWS)/$(PART)_fast.lib
FILL_SIGNOFF_$(PART) := $(PART)
FILL_SIGNOFF_$(TOP) := $(TOP)

# The partition draws no TopMetal2, which the top fills over it.
FILL_SKIP_LAYERS_$(PART) := TopMetal2
FILL_SKIP_LAYERS_$(TOP) :=

# the GDS of each level with its fill on the kit's fill datatype, the
# partition's fill also in every partition of the top
FILL_GDS_$(PART) = $(PART_RESULTS)/6_final.gds
FILL_GDS_$(TOP) = $(TOP_RESULTS)/6_final.gds
FILL_GDS_CELLS_$(PART) := $(PART)
FILL_GDS_CELLS_$(TOP) := $(TOP) $(PART)
FILL_DENSITY_CELLS_$(PART) := $(MACROS_$(PART))
FILL_DENSITY_CELLS_$(TOP) := $(PART) $(MACROS_$(TOP)) $(MACROS_$(PART))

FILL_ENV = FILL_OUT=$(FILL_DIR)/$(1) FILL_LEVEL=$(1) FILL_CORNERS="$(FILL_CORNERS)" \
	FILL_CAP_SCALE_slow=$(FILL_CAP_SCALE_slow) FILL_CAP_SCALE_fast=$(FILL_CAP_SCALE_fast)

# $(call fill_level,LEVEL): extraction before fill, with the fill and with
# the fill grounded, in one session on a copy of the final database, then
# one timing session a state, mode and corner
define fill_level
	@mkdir -p $(FILL_DIR)/$(1)
	@cp $(FILL_DB_$(1)) $(FILL_DIR)/$(1)/final.odb
	@log=$(FILL_DIR)/logs/$(1)_extract.log; \
	$(call FILL_ENV,$(1)) FILL_STEP=extract FILL_DB=$(FILL_DIR)/$(1)/final.odb \
	  FILL_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef FILL_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  FILL_RULES=$(FILL_RULES) FILL_SKIP_LAYERS="$(FILL_SKIP_LAYERS_$(1))" FILL_MIN_ADDED=$(FILL_MIN_ADDED) \
	  FILL_HOOK=$(FILL_HOOK) \
	  $(call pnr_script,$(FILL_NAME),$(CURDIR)/scripts/fill_timing.tcl,$(1)_extract); \
	line=$$(grep '^fill-timing $(1) extraction: ' $$log | tail -n 1); \
	[ -n "$$line" ] || line="fill-timing $(1) extraction: FAIL (session did not finish, see $$log)"; \
	echo "$$line" | tee $(FILL_DIR)/$(1)/verdict.txt
	@grep -q ': PASS$$' $(FILL_DIR)/$(1)/verdict.txt || exit 0; \
	$(foreach corner,$(FILL_CORNERS),libs_$(corner)="$(FILL_LIBS_$(1)_$(corner))";) \
	for state in $(FILL_STATES); do for mode in $(FILL_MODES); do for corner in $(FILL_CORNERS); do \
	  db=$(FILL_DIR)/$(1)/$$([ $$state = before ] && echo final || echo filled).odb; \
	  eval "libs=\$$libs_$$corner"; \
	  log=$(FILL_DIR)/logs/$(1)_$${state}_$${mode}_$${corner}.log; \
	  $(call FILL_ENV,$(1)) FILL_STEP=timing FILL_STATE=$$state FILL_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    FILL_DB=$$db FILL_SPEF=$(FILL_DIR)/$(1)/$${state}_$${corner}.spef FILL_SDC=$(FILL_SDC_$(1)) FILL_LIBS="$$libs" \
	    $(call pnr_script,$(FILL_NAME),$(CURDIR)/scripts/fill_timing.tcl,$(1)_$${state}_$${mode}_$${corner}); \
	  grep '^row,' $$log | tail -n 1 >> $(FILL_DIR)/rows.csv; \
	  grep -q "^fill-timing $(1) $$state $$mode $$corner: done" $$log \
	    || echo "fill-timing $(1) $$state $$mode $$corner: session did not finish, see $$log"; \
	done; done; done
endef

# $(call fill_density,LEVEL): density of the level's GDS with the fill added
define fill_density
	@$(KLAYOUT_PYTHON) scripts/fill_gds.py --gds $(FILL_GDS_$(1)) --rules $(FILL_RULES) \
	  $(foreach cell,$(FILL_GDS_CELLS_$(1)),--fill $(cell)=$(FILL_DIR)/$(cell)/fill_shapes.txt) \
	  --out $(FILL_DIR)/$(1)/filled.gds > $(FILL_DIR)/logs/$(1)_gds.log 2>&1 \
	  || { tail -5 $(FILL_DIR)/logs/$(1)_gds.log; echo "fill-timing: FAIL (no GDS with fill for $(1))"; exit 1; }
	$(call density_run,$(FILL_DIR)/density,$(1),$(FILL_DIR)/$(1)/filled.gds,$(FILL_DENSITY_CELLS_$(1)))
endef

# The target fails where an extraction does not see the fill, a session
# does not finish, slack after fill is negative, or slack before fill is
# further from the sign-off record than FILL_SIGNOFF_TOLERANCE.
.PHONY: fill-timing
fill-timing:
	@rm -rf $(FILL_DIR)/logs $(FILL_DIR)/density $(foreach level,$(PART) $(TOP),$(FILL_DIR)/$(level)) \
	  $(foreach file,rows.csv summary.csv report.txt,$(FILL_DIR)/$(file))
	@mkdir -p $(FILL_DIR)/logs && touch $(FILL_DIR)/rows.csv
	$(if $(filter $(PART),$(FILL_LEVELS)),$(call fill_level,$(PART)))
	$(if $(filter $(TOP),$(FILL_LEVELS)),$(call fill_level,$(TOP)))
	$(if $(FILL_DENSITY),$(if $(filter $(PART),$(FILL_LEVELS)),$(call fill_density,$(PART))))
	$(if $(FILL_DENSITY),$(if $(filter $(TOP),$(FILL_LEVELS)),$(call fill_density,$(TOP))))
	@$(PYTHON) scripts/fill_report.py --dir $(FILL_DIR) --levels $(FILL_LEVELS) --states $(FILL_STATES) \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --signoff runs/signoff.csv \
	  $(foreach level,$(FILL_LEVELS),--signoff-name $(level)=$(FILL_SIGNOFF_$(level))) \
	  --tolerance $(FILL_SIGNOFF_TOLERANCE) > $(FILL_DIR)/report.txt; \
	status=$$?; cat $(FILL_DIR)/report.txt; exit $$status

# $(call fill_bad,CASE,PATTERN,VARIABLES): the partition alone, which must
# end in FAIL with PATTERN in its output
define fill_bad
	@mkdir -p $(BUILD_ROOT)/fill_timing/bad; \
	log=$(BUILD_ROOT)/fill_timing/bad/$(1).log; \
	$(MAKE) --no-print-directory fill-timing FILL_NAME=fill_timing/bad/$(1) FILL_LEVELS=$(PART) FILL_DENSITY= $(3) \
	  > $$log 2>&1; \
	status=$$?; last=$$(grep '^fill-timing: ' $$log | tail -n 1); \
	if [ $$status -ne 0 ] && echo "$$last" | grep -q '^fill-timing: FAIL' && grep -qE '$(2)' $$log; then \
	  echo "$(1): rejected"; grep -E '$(2)' $$log | head -n 1; \
	else echo "$(1): not rejected ($$last)"; echo "$(1)" >> $(BUILD_ROOT)/fill_timing/bad/accepted.txt; fi
endef

# fill that the extraction does not see, and timing sessions that cannot
# read their constraints
.PHONY: fill-timing-bad
fill-timing-bad:
	@rm -rf $(BUILD_ROOT)/fill_timing/bad
	$(call fill_bad,hidden_fill,extraction: .*fill \+0\.000 pF.*: FAIL,FILL_HOOK=$(CURDIR)/tests/cases/fill_bad/hide_fill.tcl)
	$(call fill_bad,broken_session,timing sessions did not finish,FILL_MODES=scan FILL_CORNERS=slow)
	@if [ -s $(BUILD_ROOT)/fill_timing/bad/accepted.txt ]; then \
	  echo "fill-timing-bad: FAIL (not rejected: $$(echo $$(cat $(BUILD_ROOT)/fill_timing/bad/accepted.txt)))"; exit 1; \
	else echo "fill-timing-bad: PASS"; fi
