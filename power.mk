# Where release 1.1.1's workload power goes, and the saving of a clock gate
# on each register group at its duty in the workload run. The power is that
# of release 1.1.1's sign-off (make signoff in a clean clone of d8235ee),
# and the duty run takes the RTL, bench and model of commit 3e92ffa, whose
# function is release 1.1.1's, since the groups name its registers.
POWER_BASE_DIR ?= $(BUILD_ROOT)/release-1.1.1/signoff
POWER_PARTITION_DIR ?= $(POWER_BASE_DIR)/rdo_partition
POWER_TOP_DIR ?= $(POWER_BASE_DIR)/rdo_top-eco2
POWER_RTL_COMMIT ?= 3e92ffa
POWER_GROUPS ?= tests/power/groups.toml
POWER_DIR := $(BUILD_ROOT)/power
POWER_SRC := $(POWER_DIR)/src
POWER_FROM_NS ?= 5313
POWER_TO_NS ?= 205288
POWER_TARGET_MW ?= 136

POWER_SIM_OPTIONS = +test=workload +power_from_ns=$(POWER_FROM_NS) +power_to_ns=$(POWER_TO_NS) \
	+power_duty=$(POWER_DIR)/duty.txt

.PHONY: power-duty power-groups
power-duty:
	@rm -rf $(POWER_SRC) $(POWER_DIR)/duty.txt && mkdir -p $(POWER_SRC)
	@git archive $(POWER_RTL_COMMIT) rtl tb model | tar -x -C $(POWER_SRC) \
	  || { echo "power-duty: FAIL (no sources of commit $(POWER_RTL_COMMIT))"; exit 1; }
	@printf -- '-f tb/rdo_tb.f\n$(CURDIR)/tests/power/duty_monitor.sv\n' > $(POWER_SRC)/duty.f
	@cd $(POWER_SRC) && $(call simulate,duty.f,rdo_tb,$(POWER_DIR)/duty.log,$(POWER_SIM_OPTIONS)) \
	  && grep -q '^BENCH PASS' $(POWER_DIR)/duty.log && test -s $(POWER_DIR)/duty.txt \
	  || { tail -5 $(POWER_DIR)/duty.log; echo "power-duty: FAIL (see $(POWER_DIR)/duty.log)"; exit 1; }

power-groups: power-duty
	$(PYTHON) scripts/power_groups.py --partition $(POWER_PARTITION_DIR) --top $(POWER_TOP_DIR) \
	  --groups $(POWER_GROUPS) --duty $(POWER_DIR)/duty.txt --duty-log $(POWER_DIR)/duty.log \
	  --window $(POWER_FROM_NS) $(POWER_TO_NS) --target-mw $(POWER_TARGET_MW) \
	  --command "make power-groups THREADS=$(THREADS)" --out $(POWER_DIR)/tables.rst
