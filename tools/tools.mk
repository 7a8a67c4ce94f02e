SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# synthesis views, slow corner, standard cells first for the time unit
SYNTH_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# the constraints source the sign-off helper for port budgets
SDC_HELPER_DIR := /opt/signoff

SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl*

# $(call synthesize,LEVEL): netlist of one level into $(BUILD_ROOT)/LEVEL/synth;
# hardened blocks (BLOCKS_LEVEL) are black boxes with their slow views
define synthesize
	@mkdir -p $(BUILD_ROOT)/$(1)/synth
	rm -f $(BUILD_ROOT)/$(1)/synth/$(1).v
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(BUILD_ROOT)/$(1)/synth \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_STDCELL_LIB) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(BLOCK_LIBS_$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_INCLUDE=$(RTL_DIR) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_UNSCANNED_MODULES="$(UNSCANNED_MODULES_$(1))" \
	SIGNOFF_MODE=func \
	$(SYNTH_EXE) --run-record $(BUILD_ROOT)/$(1)/synth/run.json $(CURDIR)/tools/synth.tcl \
	  > $(BUILD_ROOT)/$(1)/logs/synth.log 2>&1 || (tail -20 $(BUILD_ROOT)/$(1)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(BUILD_ROOT)/$(1)/logs/synth.log
endef

# The router's hold repair also pads ends that already meet the margin,
# against coupling and variation; with the margin kept in the ECO that came
# to over 1% of a partition's cell area, so only the ends that miss are
# repaired.
export ECO_HOLD_ARGS = -hold_missed_only

# $(call synthesize_rtl,LEVEL,RTL_FOLDER,OUT_FOLDER,LOG): the netlist of a
# level from another RTL folder, with the settings of synthesize. The folder
# is listed by the shell, since a prerequisite may make it.
define synthesize_rtl
	@mkdir -p $(3) $(dir $(4))
	rm -f $(3)/$(1).v
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(3) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_STDCELL_LIB) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(BLOCK_LIBS_$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_INCLUDE=$(2) \
	SYNTH_SOURCES="$(2)/rdo_pkg.sv $$(LC_ALL=C ls $(2)/*.sv | grep -vx $(2)/rdo_pkg.sv)" \
	SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_UNSCANNED_MODULES="$(UNSCANNED_MODULES_$(1))" \
	SIGNOFF_MODE=func \
	$(SYNTH_EXE) --run-record $(3)/run.json $(CURDIR)/tools/synth.tcl \
	  > $(4) 2>&1 || (tail -20 $(4); exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(4)
endef

# place and route through OpenROAD-flow-scripts; the netlist and SDC are given
# with -o so that the stock flow never tries to synthesize them again
PNR_RESULTS = $(BUILD_ROOT)/$(1)/results/ihp-sg13g2/$(1)/base
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_ROOT)/$(1) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	SDC_FILE=$(SDC_$(1)) \
	-o $(call PNR_RESULTS,$(1))/1_2_yosys.v \
	-o $(call PNR_RESULTS,$(1))/1_2_yosys.sdc

# $(call pnr_import,LEVEL): netlist and SDC into the flow's first database
define pnr_import
	@mkdir -p $(call PNR_RESULTS,$(1))
	cp $(BUILD_ROOT)/$(1)/synth/$(1).v $(call PNR_RESULTS,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call PNR_RESULTS,$(1))/1_2_yosys.sdc
	$(call PNR_MAKE,$(1)) do-1_synth
endef

# $(call pnr_steps,LEVEL,STEPS)
define pnr_steps
	$(call PNR_MAKE,$(1)) $(2)
endef

# $(call pnr_def,LEVEL,STEP): DEF of a saved step, for the open tools
define pnr_def
	ODB_FILE=$(call PNR_RESULTS,$(1))/$(2).odb DEF_FILE=$(BUILD_ROOT)/$(1)/$(2).def \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(BUILD_ROOT)/$(1)/logs/def_$(2).log 2>&1
endef

# $(call pnr_script,LEVEL,SCRIPT,LOG): one session of the router on a script
# of the project; the caller passes the script's variables in the environment
define pnr_script
	$(PNR_EXE) -exit -no_init -threads $(THREADS) $(2) > $(BUILD_ROOT)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -20 $(BUILD_ROOT)/$(1)/logs/$(3).log; exit 1)
endef
