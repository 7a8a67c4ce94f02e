# $(call synthesize_rtl,LEVEL,RTL_FOLDER,OUT_FOLDER,LOG): the netlist of a
# level from another RTL folder, with the settings of synthesize. The folder
# is listed by the shell, since it may be made by a prerequisite.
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

# $(call equivalence_rtl,LEVEL,RTL_FOLDER,SYNTH_FOLDER,FIRST_DB,LAST_DB,OUT_FOLDER):
# the steps of equivalence for a netlist and layout made from another RTL
# folder
define equivalence_rtl
	@test -f "$(5)" || (echo "no layout database $(5)"; exit 1)
	EQ_EXE=$(EQCHECK_EXE) EQ_REF_EXE=$(SYNTH_EXE) EQ_PNR_EXE=$(PNR_EXE) \
	EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQCHECK_BUDGET_S) \
	EQ_LIBS="$(EQCHECK_LIBS_$(1))" EQ_BLOCKS="$(BLOCKS_$(1))" EQ_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
	EQ_RTL_DIR=$(2) EQ_RTL_FILES="$(2)/rdo_pkg.sv $$(LC_ALL=C ls $(2)/*.sv | grep -vx $(2)/rdo_pkg.sv)" \
	EQ_SYNTH_NETLIST=$(3)/$(1).v EQ_STAGES=$(3)/stages \
	EQ_FIRST_DB=$(4) EQ_LAST_DB=$(5) \
	EQ_CLOCKS="$(EQCHECK_CLOCKS_$(1))" EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out \
	  bash $(CURDIR)/tools/equivalence.sh $(1) $(6)
endef
