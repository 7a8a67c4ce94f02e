CI_DIR = $(BUILD_ROOT)/ci
SIGNOFF_DIR = $(BUILD_ROOT)/signoff
PENDING := signoff/pending
comma := ,

include tools/equivalence.mk

# mutants join the function run once no bench row is pending
CI_MUTANTS := $(if $(shell grep -hs '^[^#[:space:]]*:bench' tb/pending signoff/pending),,$(comma)mutants)

# newest database of the saved stages, the last stage that a flow reached
LAYOUT_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
last_database = $(firstword $(shell ls -t $(foreach stage,$(LAYOUT_STAGES),$(call PNR_RESULTS,$(1))/$(stage).odb) 2>/dev/null))

# $(call run_step,NAME,COMMAND): one step with a log of its own, recorded as
# pass or fail with its time in $(STEP_RECORD)
define run_step
	@mkdir -p $(STEP_LOGS); start=$$(date +%s); \
	if ( $(2) ) > $(STEP_LOGS)/$(1).log 2>&1 < /dev/null; then result=pass; \
	else result=fail; tail -n 20 $(STEP_LOGS)/$(1).log; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$result $$seconds" >> $(STEP_RECORD); \
	printf '%-30s %-8s %6s s\n' $(1) $$result $$seconds
endef

# $(call signoff_step,NAME,ARGUMENTS): the verdicts PASS, OPEN and PARTIAL pass
define signoff_step
$(call run_step,$(1),signoff run $(2) -j $(THREADS) && tail -n 1 $(STEP_LOGS)/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)')
endef

# $(call flow_step,LEVEL,STAGE,TARGET,NEEDED): a stage of the flow. Once a
# stage of the level, or of a level that it needs, has failed, the later ones
# are skipped, since make would only start the failed stage again. A failure
# is waived by a row LEVEL.flow-STAGE in signoff/pending.
define flow_step
	@mkdir -p $(STEP_LOGS); start=$$(date +%s); name=$(1).flow-$(2); \
	if [ -n "$$(ls $(foreach level,$(1) $(4),$(STEP_LOGS)/$(level).stopped) 2>/dev/null)" ]; then result=skipped; \
	elif $(MAKE) --no-print-directory $(3) > $(STEP_LOGS)/$$name.log 2>&1 < /dev/null; then result=pass; \
	else \
	  result=fail; touch $(STEP_LOGS)/$(1).stopped; tail -n 20 $(STEP_LOGS)/$$name.log; \
	  row=$$(grep -v '^[[:space:]]*#' $(PENDING) | while read -r key reason; do \
	    case $$name in $$key) echo "$$key $$reason"; break;; esac; done); \
	  if [ -n "$$row" ]; then result=waived; echo "waived: $$row"; fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$name $$result $$seconds" >> $(STEP_RECORD); \
	printf '%-30s %-8s %6s s\n' $$name $$result $$seconds
endef

define step_summary
	@passed=$$(grep -cE '^[^ ]+ (pass|waived) ' $(STEP_RECORD)); \
	failed=$$(grep -cvE '^[^ ]+ (pass|waived) ' $(STEP_RECORD)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

define step_start
	@rm -rf $(STEP_LOGS) $(STEP_RECORD)
	@mkdir -p $(STEP_LOGS)
endef

# power grid connection of the last database, for the flow gate
.PHONY: grid-check-partition grid-check-top
grid-check-partition grid-check-top: grid-check-%:
	@rm -f $(BUILD_ROOT)/$(LEVEL_$*)/logs/grid_check.log
	GRID_DB=$(call last_database,$(LEVEL_$*)) \
	  $(call pnr_script,$(LEVEL_$*),$(CURDIR)/scripts/grid_check.tcl,grid_check)

LEVEL_partition := $(PART)
LEVEL_top := $(TOP)

# The gate must reject two sets of logs with the lines of each case's
# expected file: the partition's with a fault in every check, and the
# top's with 1234 unconstrained endpoints at the clock tree beside the 8
# at the floorplan that the pending list names.
FLOW_GATE_BAD_CASES := flow_gate_bad flow_gate_top_bad
FLOW_GATE_BAD_flow_gate_bad := --level $(PART) --pending tests/cases/flow_gate_bad/pending
FLOW_GATE_BAD_flow_gate_top_bad := --level $(TOP) --pending $(PENDING)

.PHONY: flow-gate-bad
flow-gate-bad:
	@rejected=0; \
	$(foreach case,$(FLOW_GATE_BAD_CASES),\
	  output=$$($(PYTHON) scripts/flow_gate.py --work tests/cases/$(case) $(FLOW_GATE_BAD_$(case)) 2>&1); status=$$?; \
	  missing=0; while IFS= read -r line; do \
	    printf '%s\n' "$$output" | grep -Fxq -- "$$line" || { echo "$(case): no line '$$line'"; missing=1; }; \
	  done < tests/cases/$(case)/expected; \
	  if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then \
	    echo "$(case): rejected, $$(printf '%s\n' "$$output" | grep '^FAIL' | head -n 1)"; rejected=$$((rejected + 1)); \
	  else printf '%s\n' "$$output"; echo "$(case): not rejected as expected (exit $$status)"; fi;) \
	if [ $$rejected -eq $(words $(FLOW_GATE_BAD_CASES)) ]; then echo "flow-gate-bad: PASS"; \
	else echo "flow-gate-bad: FAIL"; exit 1; fi

.PHONY: ci
ci: STEP_LOGS = $(CI_DIR)/logs
ci: STEP_RECORD = $(CI_DIR)/steps.txt
ci:
	$(step_start)
	$(call run_step,lock,signoff lock)

	$(call signoff_step,$(TOP).function,signoff/$(TOP).toml --only lock$(comma)design$(comma)bench$(comma)coverage$(CI_MUTANTS) \
	  -D partition_views=$(PART_VIEWS) --out $(CI_DIR)/top_function)
	$(call signoff_step,$(PART).function,signoff/$(PART).toml --only lock$(comma)design$(comma)bench$(comma)coverage \
	  --out $(CI_DIR)/partition_function)
	$(call run_step,units,$(MAKE) --no-print-directory units)
	$(call run_step,counter-gate-bad,$(MAKE) --no-print-directory counter-gate-bad)
	$(call run_step,saturation-bad,$(MAKE) --no-print-directory saturation-bad)
	$(call run_step,known-answers,$(MAKE) --no-print-directory known-answers)
	$(call run_step,known-answers-bad,$(MAKE) --no-print-directory known-answers-bad)
	$(call run_step,flow-gate-bad,$(MAKE) --no-print-directory flow-gate-bad)

	$(call flow_step,$(PART),synth,synth-partition)
	$(call flow_step,$(PART),floorplan,floorplan-partition)
	$(call flow_step,$(PART),place,place-partition)
	$(call flow_step,$(PART),grt,grt-partition)
	$(call flow_step,$(PART),route,route-partition)
	$(call flow_step,$(PART),views,views-partition)
	$(call flow_step,$(TOP),synth,synth-top,$(PART))
	$(call flow_step,$(TOP),floorplan,floorplan-top,$(PART))
	$(call flow_step,$(TOP),place,place-top,$(PART))
	$(call flow_step,$(TOP),cts,cts-top,$(PART))
	$(call flow_step,$(TOP),grt,grt-top,$(PART))
	$(call flow_step,$(TOP),route,route-top,$(PART))
	$(call flow_step,$(TOP),finish,finish-top,$(PART))

	$(call run_step,$(PART).flow-gate,$(MAKE) --no-print-directory grid-check-partition; \
	  $(PYTHON) scripts/flow_gate.py --level $(PART) --work $(PART_BUILD) --pending $(PENDING))
	$(call run_step,$(TOP).flow-gate,$(MAKE) --no-print-directory grid-check-top; \
	  $(PYTHON) scripts/flow_gate.py --level $(TOP) --work $(TOP_BUILD) --pending $(PENDING))

	$(call signoff_step,$(PART).early,signoff/$(PART).toml --early $(PART_BUILD)/3_place.def \
	  --out $(CI_DIR)/$(PART)_early)
	$(call signoff_step,$(TOP).early,signoff/$(TOP).toml --early $(TOP_BUILD)/3_place.def \
	  -D partition_views=$(PART_VIEWS) --out $(CI_DIR)/$(TOP)_early)

	$(call run_step,$(PART).equivalence,$(MAKE) --no-print-directory equivalence-partition)
	$(call run_step,$(TOP).equivalence,$(MAKE) --no-print-directory equivalence-top)

	$(call run_step,$(PART).floorplan-check,$(MAKE) --no-print-directory -o $(PART_BUILD)/6_final.def check-partition)
	$(call run_step,$(TOP).floorplan-check,$(MAKE) --no-print-directory -o $(TOP_BUILD)/6_final.def check-top)
	$(call run_step,revision-check,$(MAKE) --no-print-directory -o $(TOP_BUILD)/6_final.def check-revision)
	$(call run_step,spares-check-bad,$(MAKE) --no-print-directory -o $(PART_BUILD)/6_final.def check-spares-bad)
	$(call run_step,scan-phases-check-bad,$(MAKE) --no-print-directory -o $(TOP_BUILD)/6_final.def check-scan-phases-bad)
	$(call run_step,revision-check-bad,$(MAKE) --no-print-directory -o $(TOP_BUILD)/6_final.def check-revision-bad)
	$(call run_step,equivalence-spares-bad,$(MAKE) --no-print-directory equivalence-spares-bad)

	$(step_summary)

# Both levels are built to GDS and signed off in whole runs, one at a time,
# since one run takes most of the machine's memory. The hand-off is written
# from them, the project's own checks follow, and each check is then run
# once on its bad input, which it must reject.
.PHONY: signoff
signoff: STEP_LOGS = $(SIGNOFF_DIR)/logs
signoff: STEP_RECORD = $(SIGNOFF_DIR)/steps.txt
signoff:
	$(step_start)
	$(call run_step,$(PART).build,$(MAKE) --no-print-directory views-partition)
	$(call signoff_step,$(PART).signoff,signoff/$(PART).toml --out $(SIGNOFF_DIR)/$(PART))
	$(call run_step,$(TOP).build,$(MAKE) --no-print-directory finish-top)
	$(call signoff_step,$(TOP).signoff,signoff/$(TOP).toml -D partition_views=$(PART_VIEWS) \
	  --out $(SIGNOFF_DIR)/$(TOP))
	$(call run_step,flow-slack,$(MAKE) --no-print-directory flow-slack)
	$(call run_step,$(PART).floorplan-check,$(MAKE) --no-print-directory check-partition)
	$(call run_step,$(TOP).floorplan-check,$(MAKE) --no-print-directory check-top)
	$(call run_step,revision-check,$(MAKE) --no-print-directory check-revision)
	$(call run_step,handoff,$(MAKE) --no-print-directory handoff)
	$(call run_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call run_step,clock-tree,$(MAKE) --no-print-directory clock-tree)
	$(call run_step,hold-buffers,$(MAKE) --no-print-directory hold-buffers)
	$(call run_step,ir-drop,$(MAKE) --no-print-directory ir-drop)
	$(call run_step,tm2-spacing,$(MAKE) --no-print-directory tm2-spacing)
	$(call run_step,scan-shift,$(MAKE) --no-print-directory scan-shift)
	$(call run_step,four-state,$(MAKE) --no-print-directory four-state)
	$(call run_step,known-answers,$(MAKE) --no-print-directory known-answers)
	$(call run_step,units,$(MAKE) --no-print-directory units)
	$(call run_step,handoff-readback,$(MAKE) --no-print-directory handoff-readback)
	$(call run_step,gds-repeat,$(MAKE) --no-print-directory gds-repeat)
	$(call run_step,density,$(MAKE) --no-print-directory density)
	$(call run_step,fill-timing,$(MAKE) --no-print-directory fill-timing)
	$(call run_step,flat-timing-bad,$(MAKE) --no-print-directory flat-timing-bad)
	$(call run_step,clock-tree-bad,$(MAKE) --no-print-directory clock-tree-bad)
	$(call run_step,floorplan-check-bad,$(MAKE) --no-print-directory check-top-bad)
	$(call run_step,spares-check-bad,$(MAKE) --no-print-directory check-spares-bad)
	$(call run_step,scan-phases-check-bad,$(MAKE) --no-print-directory check-scan-phases-bad)
	$(call run_step,revision-check-bad,$(MAKE) --no-print-directory check-revision-bad)
	$(call run_step,hold-buffers-bad,$(MAKE) --no-print-directory hold-buffers-bad)
	$(call run_step,ir-drop-bad,$(MAKE) --no-print-directory ir-drop-bad)
	$(call run_step,tm2-spacing-bad,$(MAKE) --no-print-directory tm2-spacing-bad)
	$(call run_step,scan-shift-bad,$(MAKE) --no-print-directory scan-shift-bad)
	$(call run_step,four-state-bad,$(MAKE) --no-print-directory four-state-bad)
	$(call run_step,handoff-bad,$(MAKE) --no-print-directory handoff-bad)
	$(call run_step,handoff-readback-bad,$(MAKE) --no-print-directory handoff-readback-bad)
	$(call run_step,handoff-readback-pin-bad,$(MAKE) --no-print-directory handoff-readback-pin-bad)
	$(call run_step,gds-repeat-bad,$(MAKE) --no-print-directory gds-repeat-bad)
	$(call run_step,density-bad,$(MAKE) --no-print-directory density-bad)
	$(call run_step,fill-timing-bad,$(MAKE) --no-print-directory fill-timing-bad)
	$(call run_step,known-answers-bad,$(MAKE) --no-print-directory known-answers-bad)
	$(call run_step,bench-bad,$(MAKE) --no-print-directory bench-bad)
	$(call run_step,counter-gate-bad,$(MAKE) --no-print-directory counter-gate-bad)
	$(call run_step,saturation-bad,$(MAKE) --no-print-directory saturation-bad)
	$(call run_step,flow-gate-bad,$(MAKE) --no-print-directory flow-gate-bad)
	$(step_summary)
