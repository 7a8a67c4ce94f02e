# checks of the released top with the released partition: the top of
# release 1.1.1 is the second ECO's, on the first ECO's routed top
RELEASE_BUILD := $(ECO2_BUILD)
RELEASE_RESULTS := $(ECO2_RESULTS)
ECO_CHECKS := $(RELEASE_BUILD)/checks
ECO_LAYOUT := $(foreach file,odb v spef gds,$(RELEASE_RESULTS)/6_final.$(file)) $(RELEASE_BUILD)/6_final.def
ECO_LAYOUT_SUMS := $(ECO_CHECKS)/layout.sha

# The ECO's layout and the released partition are taken as they stand. The
# DEFs that check-top and hold-buffers name have rules, and -o keeps make
# from reaching the ECO's steps or the partition's stamps through them.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -o $(RELEASE_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.def \
	-o $(PART_BUILD)/5_route.def -o $(PART_BUILD)/6_final.def

# the patched bench's file list, with its paths pointed into the copy
ECO_BENCH_LIST := $(ECO_CHECKS)/rdo_tb.f

# $(call eco_bench_check,LIST): every file and include folder of the list
# lies in the patched copy and is there
define eco_bench_check
	outside=""; \
	for path in $$(grep -Ev '^(\+define\+|\$$PDK_ROOT/)' $(1) | sed 's/^+incdir+//'); do \
	  case $$path in $(ECO_SRC)/*) test -e $$path || outside="$$outside $$path";; *) outside="$$outside $$path";; esac; \
	done; \
	grep -qx '$(ECO_SRC)/tb/rdo_tb.sv' $(1) || outside="$$outside (no $(ECO_SRC)/tb/rdo_tb.sv)"; \
	if [ -n "$$outside" ]; then echo "eco bench list: FAIL (outside the patched copy:$$outside)"; exit 1; fi
endef

$(ECO_BENCH_LIST): $(ECO_SRC)/design.json
	@mkdir -p $(dir $@)
	@sed -E 's#^(\+incdir\+)?(rtl|tb|model)(/|$$)#\1$(ECO_SRC)/\2\3#' $(ECO_SRC)/tb/rdo_tb.f > $@.new
	@$(call eco_bench_check,$@.new)
	@mv $@.new $@

# $(call eco_layout_same,SUMS): the ECO's layout is still the one whose sums
# the checks began with, since its steps can be run again meanwhile
define eco_layout_same
	if ! sha256sum --check --quiet $(1) > $(1).check 2>&1; then \
	  echo "eco-checks: FAIL (the ECO's layout changed during the checks:" \
	    "$$(echo $$(sed -n 's/: FAILED.*//p' $(1).check)))"; exit 1; fi
endef

# checks, their targets and settings
ECO_CHECK_NAMES := flat-timing clock-tree hold-buffers check-top tm2-spacing scan-shift four-state ir-drop

ECO_FLAT_FILES = $(foreach level,$(TOP) $(PART),$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef)
ECO_CHECK_flat-timing = $(ECO_FLAT_FILES) flat-timing FLAT_NAME=eco/flat $(ECO_HANDOFF_VARIABLES)
ECO_CHECK_clock-tree = $(ECO_FLAT_FILES) clock-tree FLAT_NAME=eco/flat $(ECO_HANDOFF_VARIABLES)
ECO_CHECK_hold-buffers := hold-buffers HOLD_TOP_DEF=$(RELEASE_BUILD)/6_final.def
ECO_CHECK_check-top := check-top CHECK_TOP_DEF=$(RELEASE_BUILD)/6_final.def CHECK_TOP_SET=BAND_BUFFER=$(ECO2_TO)
ECO_CHECK_tm2-spacing := tm2-spacing TM2_DIR=$(ECO_CHECKS)/tm2 \
	TM2_GDS="$(RELEASE_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.gds"
ECO_CHECK_scan-shift := scan-shift SCAN_NAME=eco/scan_sim SCAN_TOP_DB=$(RELEASE_RESULTS)/6_final.odb
ECO_CHECK_four-state = four-state SCAN_NAME=eco/scan_sim SCAN_TOP_DB=$(RELEASE_RESULTS)/6_final.odb \
	FOUR_STATE_RTL="$(call eco_rtl,$(ECO_SRC))"
ECO_CHECK_ir-drop := $(ECO_BENCH_LIST) ir-drop IR_NAME=eco/ir IR_TOP_DIR=$(RELEASE_RESULTS) \
	IR_BENCH_FILES=$(ECO_BENCH_LIST)

# The verdict of a check is the last line of its output that gives one, and
# it passes when that line is a pass and its make succeeds. Hold buffers and
# the floorplan check end in their script's own lines.
ECO_VERDICT_flat-timing := ^flat-timing: (PASS|FAIL)
ECO_VERDICT_clock-tree := ^clock-tree: (PASS|FAIL)
ECO_VERDICT_hold-buffers := ^(PASS|FAIL) hold padding
ECO_VERDICT_check-top := ^[0-9]+ failed
ECO_VERDICT_tm2-spacing := ^tm2-spacing: (PASS|FAIL)
ECO_VERDICT_scan-shift := ^scan-shift: (PASS|FAIL)
ECO_VERDICT_four-state := ^four-state( RTL| netlist)?: (PASS|FAIL)
ECO_VERDICT_ir-drop := ^(ir-drop|eco bench list): (PASS|FAIL)

ECO_PASS_flat-timing := ^flat-timing: PASS
ECO_PASS_clock-tree := ^clock-tree: PASS
ECO_PASS_hold-buffers := ^PASS hold padding
ECO_PASS_check-top := ^0 failed
ECO_PASS_tm2-spacing := ^tm2-spacing: PASS
ECO_PASS_scan-shift := ^scan-shift: PASS
ECO_PASS_four-state := ^four-state: PASS
ECO_PASS_ir-drop := ^ir-drop: PASS

# $(call eco_check,NAME): one check, its output shown and kept in its log,
# its verdict line and time recorded
define eco_check
	log=$(ECO_CHECKS)/logs/$(1).log; start=$$(date +%s); \
	$(ECO_CHECK_MAKE) $(ECO_CHECK_$(1)) > $$log 2>&1 < /dev/null; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); cat $$log; \
	line=$$(grep -E '$(ECO_VERDICT_$(1))' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$line" | grep -Eq '$(ECO_PASS_$(1))'; then result=PASS; \
	else result=FAIL; failed="$$failed $(1)"; fi; \
	printf '%-13s %s %5s s  %s\n' $(1) $$result $$seconds "$${line:-no verdict line, exit $$status}" \
	  | tee -a $(ECO_CHECKS)/verdicts.txt;
endef

.PHONY: eco-checks eco-checks-bad
eco-checks: eco-source
	@rm -rf $(ECO_CHECKS)/logs $(ECO_CHECKS)/verdicts.txt $(ECO_LAYOUT_SUMS)
	@mkdir -p $(ECO_CHECKS)/logs
	@missing=""; for file in $(ECO_LAYOUT); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "eco-checks: FAIL (no ECO layout:$$missing)"; exit 1; fi
	@sha256sum $(ECO_LAYOUT) > $(ECO_LAYOUT_SUMS)
	@failed=""; \
	$(foreach name,$(ECO_CHECK_NAMES),$(call eco_check,$(name))) \
	echo; cat $(ECO_CHECKS)/verdicts.txt; \
	$(call eco_layout_same,$(ECO_LAYOUT_SUMS)); \
	if [ -z "$$failed" ]; then echo "eco-checks: PASS"; \
	else echo "eco-checks: FAIL ($$(echo $$failed))"; exit 1; fi

# The base design's -bad targets show that each check fails on a broken
# input of the same kind, so only what the ECO adds has a case here: the
# bench list of the copy as it is written, whose paths name the release's
# sources, the four-state run on the ECO's netlists with the RTL of release
# 1.0, which must fail on the digest alone, and a layout that changes under
# the checks.
ECO_CHECKS_BAD := $(ECO_CHECKS)/bad

eco-checks-bad: eco-source
	@rm -rf $(ECO_CHECKS_BAD) && mkdir -p $(ECO_CHECKS_BAD)
	@rejected=0; \
	if ( $(call eco_bench_check,$(ECO_SRC)/tb/rdo_tb.f) ) > $(ECO_CHECKS_BAD)/bench_list.log 2>&1; then \
	  echo "bench list of the copy as written: not rejected"; \
	else echo "bench list of the copy as written: rejected"; rejected=$$((rejected + 1)); fi; \
	log=$(ECO_CHECKS_BAD)/four_state.log; \
	$(ECO_CHECK_MAKE) four-state SCAN_NAME=eco/checks/bad/scan_sim SCAN_TOP_DB=$(RELEASE_RESULTS)/6_final.odb \
	  FOUR_STATE_RTL="$(RTL_FILES)" > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^four-state netlist: PASS' $$log && grep -q '^four-state: FAIL (digest ' $$log; then \
	  echo "four-state with the RTL of release 1.0: rejected, $$(grep '^four-state: FAIL' $$log)"; \
	  rejected=$$((rejected + 1)); \
	else echo "four-state with the RTL of release 1.0: not rejected as expected (see $$log)"; fi; \
	sums=$(ECO_CHECKS_BAD)/layout.sha; \
	sha256sum $(ECO_LAYOUT) | sed '1{s/^0/1/;t;s/^./0/}' > $$sums; \
	if ( $(call eco_layout_same,$$sums) ) > $(ECO_CHECKS_BAD)/layout.log 2>&1; then \
	  echo "layout changed under the checks: not rejected"; \
	elif grep -q "^eco-checks: FAIL (the ECO's layout changed during the checks: $(RELEASE_RESULTS)/6_final.odb)" \
	  $(ECO_CHECKS_BAD)/layout.log; then \
	  echo "layout changed under the checks: rejected"; rejected=$$((rejected + 1)); \
	else echo "layout changed under the checks: failed for another reason (see $(ECO_CHECKS_BAD)/layout.log)"; fi; \
	if [ $$rejected -eq 3 ]; then echo "eco-checks-bad: PASS"; \
	else echo "eco-checks-bad: FAIL ($$rejected of 3 broken inputs rejected)"; exit 1; fi

# The hand-off of release 1.1 comes from the ECO's database, with the IR
# maps from the patched bench's activity.
ECO_HANDOFF_VARIABLES = HANDOFF_TOP_DIR=$(RELEASE_RESULTS) IR_BENCH_FILES=$(ECO_BENCH_LIST)

.PHONY: eco-handoff eco-handoff-readback eco-density
eco-handoff: $(ECO_BENCH_LIST)
	$(ECO_CHECK_MAKE) handoff $(ECO_HANDOFF_VARIABLES)

eco-handoff-readback: $(ECO_BENCH_LIST)
	$(ECO_CHECK_MAKE) handoff-readback $(ECO_HANDOFF_VARIABLES)

eco-density:
	$(ECO_CHECK_MAKE) density DENSITY_TOP_GDS=$(RELEASE_RESULTS)/6_final.gds DENSITY_DIR=$(RELEASE_BUILD)/density

# the read-back's bad cases compare the netlists with the ECO's database
.PHONY: eco-handoff-readback-bad
eco-handoff-readback-bad: $(ECO_BENCH_LIST)
	$(ECO_CHECK_MAKE) handoff-readback-bad $(ECO_HANDOFF_VARIABLES)

.PHONY: eco-handoff-readback-pin-bad
eco-handoff-readback-pin-bad: $(ECO_BENCH_LIST)
	$(ECO_CHECK_MAKE) handoff-readback-pin-bad $(ECO_HANDOFF_VARIABLES)
