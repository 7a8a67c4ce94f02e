# Flat timing reads the hand-off's netlists, which hold every instance with a
# signal pin, antenna diodes too, and the hand-off's parasitics, so make the
# hand-off of the layouts to be timed first.
FLAT_NAME ?= flat
FLAT_DIR = $(BUILD_ROOT)/$(FLAT_NAME)
FLAT_NETLIST_DIR ?= $(HANDOFF_DIR)
FLAT_TOP_SPEF ?= $(FLAT_NETLIST_DIR)/$(TOP).spef
FLAT_PART_SPEF ?= $(FLAT_NETLIST_DIR)/$(PART).spef
FLAT_SDC ?= $(SDC_$(TOP))
FLAT_PART_INSTANCES ?= u_partition0 u_partition1 u_partition2 u_partition3
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
CLOCK_SKEW_LIMIT ?= 0.8
CLOCK_INSERTION_LIMIT ?= 5.1

# the kit has the SRAMs' fast corner at -55 C only
FLAT_MACROS := $(MACROS_$(PART)) $(MACROS_$(TOP))
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(FLAT_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(FLAT_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# the ports that the interface leaves unread, as the sign-off configuration
# lists them; FLAT_UNREAD_DROP leaves one out for the bad case
FLAT_CONFIG ?= signoff/$(TOP).common.toml
FLAT_UNREAD = $(FLAT_DIR)/unread_ports.txt
FLAT_UNREAD_DROP ?=

FLAT_ENV = FLAT_OUT=$(FLAT_DIR) FLAT_TOP=$(TOP) FLAT_UNREAD=$(FLAT_UNREAD) \
	FLAT_NETLISTS="$(FLAT_NETLIST_DIR)/$(PART).v $(FLAT_NETLIST_DIR)/$(TOP).v" \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	FLAT_PART_INSTANCES="$(FLAT_PART_INSTANCES)" FLAT_PART_MACROS="$(MACROS_$(PART))" \
	FLAT_MACROS="$(FLAT_MACROS)" FLAT_SDC=$(FLAT_SDC) \
	FLAT_LIBS_slow="$(FLAT_LIBS_slow)" FLAT_LIBS_fast="$(FLAT_LIBS_fast)"

# One session a mode and corner, one after the other. A session that ends
# without its verdict line fails.
.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)/logs $(FLAT_DIR)/timing_*.rpt $(FLAT_DIR)/unconstrained_*.txt $(FLAT_DIR)/summary.csv
	@mkdir -p $(FLAT_DIR)/logs
	@$(PYTHON) scripts/unread_ports.py --config $(FLAT_CONFIG) --out $(FLAT_UNREAD) \
	  $(foreach port,$(FLAT_UNREAD_DROP),--drop '$(port)') || { echo "flat-timing: FAIL (no list of unread ports)"; exit 1; }
	@echo "mode,corner,setup_wns,setup_tns,setup_count,hold_wns,hold_count" > $(FLAT_DIR)/summary.csv.new; \
	failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/logs/timing_$${mode}_$${corner}.log; \
	  $(FLAT_ENV) FLAT_CHECK=timing SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
	    $(call pnr_script,$(FLAT_NAME),$(CURDIR)/scripts/flat_timing.tcl,timing_$${mode}_$${corner}); \
	  line=$$(grep "^flat-timing $$mode $$corner: " $$log | tail -n 1); \
	  if [ -z "$$line" ]; then line="flat-timing $$mode $$corner: FAIL (session did not finish, see $$log)"; fi; \
	  echo "$$line"; \
	  case "$$line" in *": PASS") ;; *) failed="$$failed $$mode/$$corner";; esac; \
	  grep '^row,' $$log | tail -n 1 | cut -d, -f2- >> $(FLAT_DIR)/summary.csv.new; \
	done; done; \
	mv $(FLAT_DIR)/summary.csv.new $(FLAT_DIR)/summary.csv; \
	echo "reports: $(FLAT_DIR)/timing_*.rpt, $(FLAT_DIR)/summary.csv"; \
	if [ -z "$$failed" ]; then echo "flat-timing: PASS"; \
	else echo "flat-timing: FAIL ($$(echo $$failed))"; exit 1; fi

# core_clk at the slow corner in func mode
.PHONY: clock-tree
clock-tree:
	@rm -rf $(FLAT_DIR)/logs/clock_tree.log $(FLAT_DIR)/clock_tree*.csv
	@mkdir -p $(FLAT_DIR)/logs
	@log=$(FLAT_DIR)/logs/clock_tree.log; \
	$(FLAT_ENV) FLAT_CHECK=clock_tree SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_CLOCK=core_clk \
	  FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  $(call pnr_script,$(FLAT_NAME),$(CURDIR)/scripts/flat_timing.tcl,clock_tree); \
	sed -n '/^level /,$$p' $$log | grep -v '^clock-tree: '; \
	line=$$(grep '^clock-tree: ' $$log | tail -n 1); \
	if [ -z "$$line" ]; then line="clock-tree: FAIL (session did not finish, see $$log)"; fi; \
	echo "$$line"; \
	case "$$line" in "clock-tree: PASS"*) ;; *) exit 1;; esac

# $(call flat_bad,CHECK,CASE,PATTERN,VARIABLES): the check run on a broken
# input must end in FAIL, and its output must show PATTERN, the reason
define flat_bad
	@mkdir -p $(BUILD_ROOT)/flat/$(1)-bad; \
	log=$(BUILD_ROOT)/flat/$(1)-bad/$(2).log; \
	$(MAKE) --no-print-directory $(1) FLAT_NAME=flat/$(1)-bad/$(2) $(4) > $$log 2>&1; \
	status=$$?; last=$$(grep '^$(1): ' $$log | tail -n 1); \
	if [ $$status -ne 0 ] && echo "$$last" | grep -q '^$(1): FAIL' && grep -qE '$(3)' $$log; then \
	  echo "$(2): rejected"; grep -E '$(3)' $$log | head -n 1; \
	else echo "$(2): not rejected ($$last)"; echo "$(2)" >> $(BUILD_ROOT)/flat/$(1)-bad/accepted.txt; fi
endef

define flat_bad_verdict
	@accepted=$(BUILD_ROOT)/flat/$(1)/accepted.txt; \
	if [ -s $$accepted ]; then echo "$(1): FAIL (not rejected: $$(echo $$(cat $$accepted)))"; exit 1; \
	else echo "$(1): PASS"; fi
endef

FLAT_BAD_CASES := $(CURDIR)/tests/cases/flat_bad

# a tighter core period, a partition left without parasitics, results that
# are not there, an unread port missing from the list, and parasitics that
# cannot be read
.PHONY: flat-timing-bad
flat-timing-bad:
	@rm -rf $(BUILD_ROOT)/flat/flat-timing-bad
	$(call flat_bad,flat-timing,tight_period,: FAIL .setup,FLAT_SDC=$(FLAT_BAD_CASES)/tight_period.sdc FLAT_MODES=func FLAT_CORNERS=slow)
	$(call flat_bad,flat-timing,partition_unannotated,FAIL .*[1-9][0-9]* unannotated,FLAT_PART_INSTANCES="u_partition0 u_partition1 u_partition3" FLAT_MODES=func FLAT_CORNERS=slow)
	$(call flat_bad,flat-timing,no_results,FAIL .missing,FLAT_NETLIST_DIR=$(BUILD_ROOT)/flat/flat-timing-bad/none FLAT_MODES=func FLAT_CORNERS=fast)
	$(call flat_bad,flat-timing,unread_port_missing,FAIL .*1 unconstrained endpoints outside the unread ports: apb_paddr.1.,FLAT_UNREAD_DROP=apb_paddr[1] FLAT_MODES=func FLAT_CORNERS=fast)
	$(call flat_bad,flat-timing,broken_parasitics,did not finish,FLAT_TOP_SPEF=$(FLAT_BAD_CASES)/broken.spef FLAT_MODES=capture FLAT_CORNERS=slow)
	$(call flat_bad_verdict,flat-timing-bad)

# a partition's sinks made late, and limits below the layout's figures
.PHONY: clock-tree-bad
clock-tree-bad:
	@rm -rf $(BUILD_ROOT)/flat/clock-tree-bad
	$(call flat_bad,clock-tree,late_partition,skew over,FLAT_SDC=$(FLAT_BAD_CASES)/late_partition.sdc)
	$(call flat_bad,clock-tree,tight_limits,insertion over,CLOCK_SKEW_LIMIT=0.05 CLOCK_INSERTION_LIMIT=1.0)
	$(call flat_bad_verdict,clock-tree-bad)
