EQCHECK_EXE ?= eqcheck
EQCHECK_BUDGET_S ?= 600

EQCHECK_LIBS_$(PART) = $(SYNTH_STDCELL_LIB) $(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQCHECK_LIBS_$(TOP) = $(SYNTH_STDCELL_LIB) $(foreach m,$(MACROS_$(TOP)),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQCHECK_CLOCKS_$(PART) := clk
EQCHECK_CLOCKS_$(TOP) := clk apb_pclk

# $(call equivalence,LEVEL,DATABASE[,SPARES,SUFFIX]): the RTL against the
# netlist of a layout database, in $(BUILD_ROOT)/ci/LEVEL_equivalence
define equivalence
	@test -n "$(2)" || (echo "no layout database of $(1)"; exit 1)
	EQ_EXE=$(EQCHECK_EXE) EQ_REF_EXE=$(SYNTH_EXE) EQ_PNR_EXE=$(PNR_EXE) \
	EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQCHECK_BUDGET_S) \
	EQ_LIBS="$(EQCHECK_LIBS_$(1))" EQ_BLOCKS="$(BLOCKS_$(1))" EQ_BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
	EQ_RTL_DIR=$(RTL_DIR) EQ_RTL_FILES="$(RTL_FILES)" \
	EQ_SYNTH_NETLIST=$(BUILD_ROOT)/$(1)/synth/$(1).v EQ_STAGES=$(BUILD_ROOT)/$(1)/synth/stages \
	EQ_FIRST_DB=$(call PNR_RESULTS,$(1))/1_synth.odb EQ_LAST_DB=$(2) \
	EQ_CLOCKS="$(EQCHECK_CLOCKS_$(1))" EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out EQ_SPARES='$(or $(3),spare_*)' \
	  bash $(CURDIR)/tools/equivalence.sh $(1) $(BUILD_ROOT)/ci/$(1)_equivalence$(4)
endef

.PHONY: equivalence-partition equivalence-top
equivalence-partition:
	$(call equivalence,$(PART),$(call last_database,$(PART)))

equivalence-top:
	$(call equivalence,$(TOP),$(call last_database,$(TOP)))

# Named as spares, only the clusters from 10 up leave the others' flops
# unpaired, which the job must refuse.
.PHONY: equivalence-spares-bad
equivalence-spares-bad:
	@$(call equivalence,$(PART),$(call last_database,$(PART)),spare_[1-9][0-9]_*,_spares_bad) \
	  > $(BUILD_ROOT)/ci/equivalence_spares_bad.log 2>&1; \
	if grep '^spares fail' $(BUILD_ROOT)/ci/equivalence_spares_bad.log; then echo "equivalence-spares-bad: PASS"; \
	else tail -3 $(BUILD_ROOT)/ci/equivalence_spares_bad.log; echo "equivalence-spares-bad: FAIL"; exit 1; fi
