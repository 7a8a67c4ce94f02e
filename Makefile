BUILD_ROOT := $(CURDIR)/build
THREADS ?= 8
RTL_DIR := $(CURDIR)/rtl
RTL_FILES = $(RTL_DIR)/rdo_pkg.sv $(filter-out $(RTL_DIR)/rdo_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SDC_rdo_partition ?= $(CURDIR)/constraints/rdo_partition.sdc
SDC_rdo_top ?= $(CURDIR)/constraints/rdo_top.sdc
MACROS_rdo_partition := RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_rdo_top := RM_IHPSG13_1P_256x48_c2_bm_bist
UNSCANNED_MODULES_rdo_partition := rdo_sync rdo_reset_sync
UNSCANNED_MODULES_rdo_top := rdo_sync rdo_reset_sync rdo_scan_clocks

include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all flow clean
all: flow

flow: route-partition check-partition

clean:
	rm -rf $(BUILD_ROOT)/rdo_partition $(BUILD_ROOT)/rdo_top

FORCE:

# A stage reruns when the sha256 sums of its inputs change. The stamp is
# rewritten only then, so its date moves with the content and make compares
# dates as usual.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

FLOW_COMMON := $(CURDIR)/flow/common
PART := rdo_partition
PART_BUILD := $(BUILD_ROOT)/$(PART)
PART_FLOW := $(CURDIR)/flow/$(PART)
PART_SETTINGS := $(CURDIR)/tools/tools.mk $(PART_FLOW)/config.mk
PART_RESULTS := $(call PNR_RESULTS,$(PART))

.PHONY: synth-partition floorplan-partition place-partition grt-partition route-partition
.PHONY: check-partition picture-partition

synth-partition: $(PART_BUILD)/synth/$(PART).v
floorplan-partition: $(PART_BUILD)/2_floorplan.def
place-partition: $(PART_BUILD)/3_place.def
grt-partition: $(PART_BUILD)/5_1_grt.def
route-partition: $(PART_BUILD)/5_route.def

$(PART_BUILD)/stamps/synth.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_$(PART)) tools/synth.tcl tools/tools.mk)

$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/stamps/synth.sha
	@mkdir -p $(PART_BUILD)/logs
	$(call synthesize,$(PART))

$(PART_BUILD)/stamps/floorplan.sha: $(PART_BUILD)/synth/$(PART).v FORCE
	$(call stamp,$@,$< $(PART_BUILD)/synth/unscanned.txt $(SDC_$(PART)) $(PART_SETTINGS) \
	  $(PART_FLOW)/pins.tcl $(PART_FLOW)/macros.tcl $(PART_FLOW)/rows.tcl $(PART_FLOW)/pdn.tcl \
	  $(FLOW_COMMON)/tracks.tcl $(FLOW_COMMON)/routing.tcl $(FLOW_COMMON)/scan_swap.tcl)

$(PART_BUILD)/2_floorplan.def: $(PART_BUILD)/stamps/floorplan.sha
	rm -f $@
	$(call pnr_import,$(PART))
	$(call pnr_steps,$(PART),do-floorplan)
	$(call pnr_def,$(PART),2_floorplan)

$(PART_BUILD)/stamps/place.sha: $(PART_BUILD)/2_floorplan.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/2_floorplan.odb $(PART_SETTINGS) $(FLOW_COMMON)/scan_stitch.tcl)

$(PART_BUILD)/3_place.def: $(PART_BUILD)/stamps/place.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-place)
	$(call pnr_def,$(PART),3_place)

$(PART_BUILD)/stamps/grt.sha: $(PART_BUILD)/3_place.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) $(FLOW_COMMON)/cts_repair.tcl)

$(PART_BUILD)/5_1_grt.def: $(PART_BUILD)/stamps/grt.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-cts do-5_1_grt)
	$(call pnr_def,$(PART),4_cts)
	$(call pnr_def,$(PART),5_1_grt)

$(PART_BUILD)/stamps/route.sha: $(PART_BUILD)/5_1_grt.def FORCE
	$(call stamp,$@,$(PART_RESULTS)/5_1_grt.odb $(PART_SETTINGS))

$(PART_BUILD)/5_route.def: $(PART_BUILD)/stamps/route.sha
	rm -f $@
	$(call pnr_steps,$(PART),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call pnr_def,$(PART),5_route)

check-partition: $(PART_BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(PART_FLOW)/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(MACROS_$(PART)),--lef $(PLATFORM_DIR)/lef/$(m).lef)

picture-partition: $(PART_BUILD)/3_place.def
	DEF_FILE=$< IMAGE_FILE=$(PART_BUILD)/layout.png \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lef/$(m).lef)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit $(FLOW_COMMON)/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1

# the top waits for its RTL and the partition's abstract
.PHONY: synth-top floorplan-top place-top grt-top route-top
synth-top floorplan-top place-top grt-top route-top:
	@echo "$@: the top level is not implemented yet"
