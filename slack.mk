# Worst setup and hold of each level's final database with the flow's own
# parasitics, each mode and corner in a session of its own, beside the same
# figures of the level's sign-off run.
SLACK_DIR := $(BUILD_ROOT)/flow_slack
SLACK_MODES := func shift capture
SLACK_CORNERS := slow typ fast
SLACK_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
SLACK_DB_$(PART) = $(PART_RESULTS)/6_final.odb
SLACK_DB_$(TOP) = $(TOP_RESULTS)/6_final.odb
slack_libs = $(if $(filter $(TOP),$(1)),$(HANDOFF_LIBS_$(2)),$(VIEW_LIBS_$(2)))

.PHONY: flow-slack
flow-slack:
	@rm -rf $(SLACK_DIR) && mkdir -p $(SLACK_DIR)/logs
	@$(foreach level,$(PART) $(TOP),$(foreach mode,$(SLACK_MODES),$(foreach corner,$(SLACK_CORNERS), \
	  SLACK_LEVEL=$(level) SLACK_MODE=$(mode) SLACK_CORNER=$(corner) SLACK_DB=$(SLACK_DB_$(level)) \
	  SLACK_SPEF=$(basename $(SLACK_DB_$(level))).spef SLACK_SDC=$(SDC_$(level)) \
	  SLACK_LIBS="$(call slack_libs,$(level),$(corner))" SLACK_OUT=$(SLACK_DIR)/$(level)_$(mode)_$(corner).csv \
	  $(call pnr_script,flow_slack,$(CURDIR)/scripts/flow_slack.tcl,$(level)_$(mode)_$(corner)) \
	  || { echo "flow-slack: FAIL ($(level) $(mode) $(corner))"; exit 1; };)))
	@$(PYTHON) scripts/slack_compare.py --flow $(SLACK_DIR)/*.csv \
	  --signoff $(PART)=$(SLACK_SIGNOFF_DIR)/$(PART)/report.json \
	  --signoff $(TOP)=$(SLACK_SIGNOFF_DIR)/$(TOP)/report.json --out $(SLACK_DIR)/slack.rst
