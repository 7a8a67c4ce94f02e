IR_NAME ?= ir
IR_DIR = $(BUILD_ROOT)/$(IR_NAME)
IR_TOP_DIR ?= $(call PNR_RESULTS,$(TOP))
IR_PART_DIR ?= $(call PNR_RESULTS,$(PART))
IR_VIEWS_DIR ?= $(PART_VIEWS)
IR_PARTITIONS ?= u_partition0 u_partition1 u_partition2 u_partition3
IR_LIMIT ?= 2.0
IR_SCALE := 1.25
IR_VOLTS := 1.2
IR_TOGGLE := 0.5
IR_TAPS := 6

# the workload's bench, and the register whose mean picks its window
IR_BENCH_FILES ?= tb/rdo_tb.f
IR_BENCH_TOP := rdo_tb
IR_BENCH_SCOPE := rdo_tb.dut
IR_OCCUPANCY := u_derandomizer.occupancy
IR_WINDOW_NS ?= 5000

# typical corner, as sign-off takes for its own drop
IR_LIBS_PART = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
IR_LIBS_TOP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
	$(IR_VIEWS_DIR)/$(PART)_typ.lib

IR_PART_ENV = IR_DB=$(IR_PART_DIR)/6_final.odb IR_SPEF=$(IR_PART_DIR)/6_final.spef \
	IR_SDC=$(SDC_$(PART)) IR_LIBS="$(IR_LIBS_PART)" IR_SHIFT_CLOCK=scan_clk IR_TOGGLE=$(IR_TOGGLE) \
	IR_SOURCES=pins IR_SOURCE_LAYER=TopMetal1
IR_TOP_ENV = IR_SPEF=$(IR_TOP_DIR)/6_final.spef \
	IR_SDC=$(SDC_$(TOP)) IR_LIBS="$(IR_LIBS_TOP)" IR_SHIFT_CLOCK=scan_clk_p0 IR_TOGGLE=$(IR_TOGGLE) \
	IR_SOURCES=taps IR_TAPS=$(IR_TAPS) IR_SOURCE_LAYER=TopMetal2 IR_BLOCK_MASTER=$(PART)

# $(call ir_session,DIR,LEVEL,LOAD,INSTANCE,VARIABLES): one analysis, with
# its log, result and grid files under $(BUILD_ROOT)/DIR
ir_session = mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/results && \
	IR_LEVEL=$(2) IR_LOAD=$(3) IR_INSTANCE=$(4) IR_VOLTS=$(IR_VOLTS) IR_GRID_DIR=$(BUILD_ROOT)/$(1)/grid \
	IR_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	IR_RESULT=$(BUILD_ROOT)/$(1)/results/$(2)_$(3)_$(4).csv $(5) \
	$(call pnr_script,$(1),$(CURDIR)/scripts/ir_drop.tcl,$(2)_$(3)_$(4))

# Sustained workload activity. One run finds the sustained window, and one
# run from each window's start to the end of the bench dumps the activity,
# so that each window is the difference of two dumps. The window of the
# highest mean occupancy gives the activity of every level.
.PHONY: ir-activity
ir-activity:
	@rm -rf $(IR_DIR)/sim $(IR_DIR)/activity && mkdir -p $(IR_DIR)/sim
	@test -n '$(call sim_activity,dump,scope,0)' || \
	  { echo "ir-drop: FAIL (the simulator's activity options are not defined)"; exit 1; }
	@log=$(IR_DIR)/sim/workload.log; \
	$(call simulate,$(IR_BENCH_FILES),$(IR_BENCH_TOP),$$log,+test=workload) && grep -q '^BENCH PASS' $$log || \
	  { echo "ir-drop: FAIL (workload run, see $$log)"; exit 1; }
	@starts=$$($(PYTHON) scripts/ir_activity.py windows --log $(IR_DIR)/sim/workload.log \
	  --window $(IR_WINDOW_NS)) || exit 1; \
	index=0; dumps=""; \
	for start in $$starts; do \
	  dump=$(IR_DIR)/sim/from_$$index.saif; log=$(IR_DIR)/sim/from_$$index.log; \
	  $(call simulate,$(IR_BENCH_FILES),$(IR_BENCH_TOP),$$log,+test=workload \
	    $(call sim_activity,$$dump,$(IR_BENCH_SCOPE),$$((start * 1000)))) \
	    && grep -q '^BENCH PASS' $$log && test -s $$dump || \
	    { echo "ir-drop: FAIL (workload run from $$start ns, see $$log)"; exit 1; }; \
	  dumps="$$dumps $$dump"; index=$$((index + 1)); \
	done; \
	$(PYTHON) scripts/ir_activity.py activity --saif $$dumps --start-ns $${starts%% *} \
	  --scope $(IR_BENCH_SCOPE) --occupancy $(IR_OCCUPANCY) --design $(TOP) \
	  $(foreach instance,$(IR_PARTITIONS),--block $(instance)) --out $(IR_DIR)/activity

# Each level is analysed on its own grid for both loads, the partition from
# its supply pins and the top from its taps, with each partition drawing the
# power of its own run. The drops of both levels are added per rail.
.PHONY: ir-drop
ir-drop: ir-activity
	@rm -rf $(IR_DIR)/results $(IR_DIR)/grid $(IR_DIR)/logs
	@$(call ir_session,$(IR_NAME),partition,shift,all,$(IR_PART_ENV)) || \
	  { echo "ir-drop: FAIL (partition shift session)"; exit 1; }
	@for instance in $(IR_PARTITIONS); do \
	  $(call ir_session,$(IR_NAME),partition,workload,$$instance,$(IR_PART_ENV) \
	    IR_ACTIVITY=$(IR_DIR)/activity/$$instance.act) || \
	    { echo "ir-drop: FAIL (partition workload session of $$instance)"; exit 1; }; \
	done
	@$(call ir_session,$(IR_NAME),top,shift,$(TOP),$(IR_TOP_ENV) IR_DB=$(IR_TOP_DIR)/6_final.odb \
	  IR_BLOCK_RESULTS=$(IR_DIR)/results/partition_shift_all.csv) || \
	  { echo "ir-drop: FAIL (top shift session)"; exit 1; }
	@$(call ir_session,$(IR_NAME),top,workload,$(TOP),$(IR_TOP_ENV) IR_DB=$(IR_TOP_DIR)/6_final.odb \
	  IR_ACTIVITY=$(IR_DIR)/activity/$(TOP).act \
	  IR_BLOCK_RESULTS="$(foreach instance,$(IR_PARTITIONS),$(IR_DIR)/results/partition_workload_$(instance).csv)") || \
	  { echo "ir-drop: FAIL (top workload session)"; exit 1; }
	@grep -h '^annotation:\|^block \|^power through\|worst drop' $(IR_DIR)/logs/*.log
	@$(PYTHON) scripts/ir_activity.py summary --result $(IR_DIR)/results/*.csv --volts $(IR_VOLTS) \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT) --csv $(IR_DIR)/ir_drop.csv

# Three broken inputs must each be rejected: the top's database with one VDD
# tap taken off, which the tap count refuses, the top's database with one
# clock gate's clock cut, which the shift load cannot open, and hand-written
# drops whose levels add up to more than the limit at 1.25 times the
# heavier load.
IR_BAD_DIR = $(BUILD_ROOT)/$(IR_NAME)/bad

.PHONY: ir-drop-bad
ir-drop-bad:
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)/logs
	@rejected=0; \
	BAD_DB_IN=$(IR_TOP_DIR)/6_final.odb BAD_DB_OUT=$(IR_BAD_DIR)/6_final.odb \
	  $(call pnr_script,$(IR_NAME)/bad,$(CURDIR)/tests/cases/ir_bad/drop_tap.tcl,drop_tap) || \
	  { echo "ir-drop-bad: FAIL (no database with a tap taken off)"; exit 1; }; \
	log=$(BUILD_ROOT)/$(IR_NAME)/bad/logs/top_shift_$(TOP).log; \
	if $(call ir_session,$(IR_NAME)/bad,top,shift,$(TOP),$(IR_TOP_ENV) IR_DB=$(IR_BAD_DIR)/6_final.odb) \
	  > /dev/null 2>&1; then echo "missing tap: not rejected (see $$log)"; \
	elif grep -q 'VDD has 5 taps' $$log; then echo "missing tap: rejected"; rejected=$$((rejected + 1)); \
	else echo "missing tap: failed for another reason (see $$log)"; fi; \
	mkdir -p $(IR_BAD_DIR)/gate/logs; \
	BAD_DB_IN=$(IR_TOP_DIR)/6_final.odb BAD_DB_OUT=$(IR_BAD_DIR)/gate/6_final.odb \
	  $(call pnr_script,$(IR_NAME)/bad,$(CURDIR)/tests/cases/ir_bad/cut_gate.tcl,cut_gate) || \
	  { echo "ir-drop-bad: FAIL (no database with a clock gate cut off)"; exit 1; }; \
	log=$(BUILD_ROOT)/$(IR_NAME)/bad/gate/logs/top_shift_$(TOP).log; \
	if $(call ir_session,$(IR_NAME)/bad/gate,top,shift,$(TOP),$(IR_TOP_ENV) IR_DB=$(IR_BAD_DIR)/gate/6_final.odb) \
	  > /dev/null 2>&1; then echo "clock gate left closed: not rejected (see $$log)"; \
	elif grep -q '1 of [0-9]* clock gates not open in the shift load' $$log; then \
	  echo "clock gate left closed: rejected, $$(grep -o '1 of [0-9]* clock gates not open' $$log | head -n 1)"; \
	  rejected=$$((rejected + 1)); \
	else echo "clock gate left closed: failed for another reason (see $$log)"; fi; \
	if $(PYTHON) scripts/ir_activity.py summary --result tests/cases/ir_bad/results.csv --volts $(IR_VOLTS) \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT) > $(IR_BAD_DIR)/summary.log 2>&1; \
	then echo "levels over the limit: not rejected (see $(IR_BAD_DIR)/summary.log)"; \
	elif grep -q '^ir-drop: FAIL (over ' $(IR_BAD_DIR)/summary.log; then \
	  echo "levels over the limit: rejected"; rejected=$$((rejected + 1)); \
	else echo "levels over the limit: failed for another reason (see $(IR_BAD_DIR)/summary.log)"; fi; \
	if [ $$rejected -eq 3 ]; then echo "ir-drop-bad: PASS"; \
	else echo "ir-drop-bad: FAIL ($$rejected of 3 broken inputs rejected)"; exit 1; fi
