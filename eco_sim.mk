ECO_BUILD := $(BUILD_ROOT)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SIM := $(ECO_BUILD)/sim
ECO_SRC_PATH := $(patsubst $(CURDIR)/%,%,$(ECO_SRC))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_KAT := $(CURDIR)/tests/cases/crc

# sources of release 1.1: a fresh copy of rtl/, tb/ and model/ with the
# patches on top, and the design description pointed at it
.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SIM)/stamps/source.sha: FORCE
	$(call stamp,$@,$(sort $(shell find rtl tb model -type f)) design.json $(ECO_PATCHES))

# A hunk that needs fuzz fails, and a failed patch leaves no tree behind.
# Paths are rewritten in values only, since "model" is also a key.
$(ECO_SRC)/design.json: $(ECO_SIM)/stamps/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file \
	    > $(ECO_SIM)/patch.log 2>&1; then \
	    cat $(ECO_SIM)/patch.log; rm -rf $(ECO_SRC); echo "eco-source: FAIL ($$file does not apply)"; exit 1; \
	  fi; \
	  grep '^patching' $(ECO_SIM)/patch.log | sed "s|^patching file|$$file:|"; \
	done
	@sed -E 's#"(rtl|tb|model)(/[^"]*)?"(,|]|$$)#"$(ECO_SRC_PATH)/\1\2"\3#g' design.json > $(ECO_SRC)/design.tmp
	@for path in $$(grep -o '"$(ECO_SRC_PATH)/[^"]*"' $(ECO_SRC)/design.tmp | tr -d '"'); do \
	  test -e $$path || { rm -rf $(ECO_SRC); echo "eco-source: FAIL ($$path is missing)"; exit 1; }; done
	@mv $(ECO_SRC)/design.tmp $@
	@echo "eco-source: $(ECO_SRC_PATH)"

# the event's CRC from the patched model against the known answers
ECO_KAT_FILES = $(1) $(ECO_KAT)/crc_known_answers.sv
ECO_KAT_OPTIONS := +answers=$(ECO_KAT)/known_answers.txt +rule=1.1

# $(call eco_known_answers,DIR,MODEL): the test on one copy of the model
define eco_known_answers
	mkdir -p $(1); printf '%s\n' $(call ECO_KAT_FILES,$(2)) > $(1)/known_answers.f; \
	$(call simulate,$(1)/known_answers.f,crc_known_answers,$(1)/known_answers.log,$(ECO_KAT_OPTIONS))
endef

.PHONY: eco-known-answers eco-known-answers-bad
eco-known-answers: eco-source
	@$(call eco_known_answers,$(ECO_SIM)/known_answers,$(ECO_SRC)/model/rdo_model_pkg.sv); status=$$?; \
	grep -E '^(PASS|FAIL) ' $(ECO_SIM)/known_answers/known_answers.log; \
	$(call sim_verdict,eco-known-answers,$(ECO_SIM)/known_answers/known_answers.log,KNOWN ANSWERS PASS)

# The model of release 1.0 and one that runs the 40-bit update over the
# trailer with its CRC field zero must each fail on the trailer alone, with
# the value that their rule gives.
ECO_KAT_BAD := 1.0 zeroed-field
ECO_KAT_MODEL_1.0 = $(CURDIR)/model/rdo_model_pkg.sv
ECO_KAT_MODEL_zeroed-field = $(ECO_SIM)/zeroed-field/model/rdo_model_pkg.sv

eco-known-answers-bad: eco-source
	@rm -rf $(ECO_SIM)/zeroed-field && mkdir -p $(ECO_SIM)/zeroed-field
	@cp -r $(ECO_SRC)/model $(ECO_SIM)/zeroed-field/
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SIM)/zeroed-field \
	  -i $(ECO_KAT)/zeroed_field.patch > $(ECO_SIM)/zeroed-field/patch.log 2>&1 \
	  || { cat $(ECO_SIM)/zeroed-field/patch.log; echo "eco-known-answers-bad: FAIL (zeroed_field.patch)"; exit 1; }
	@rejected=0; \
	$(foreach rule,$(ECO_KAT_BAD),log=$(ECO_SIM)/bad_$(rule)/known_answers.log; \
	  $(call eco_known_answers,$(ECO_SIM)/bad_$(rule),$(ECO_KAT_MODEL_$(rule))); \
	  if grep -q '^KNOWN ANSWERS FAIL' $$log && [ $$(grep -c '^FAIL ' $$log) -eq 1 ] \
	    && grep -q '^FAIL trailer: .*(the trailer of rule $(rule))$$' $$log; then \
	    echo "rule $(rule): rejected, $$(grep '^FAIL ' $$log)"; rejected=$$((rejected + 1)); \
	  else grep -E '^(PASS|FAIL|error)' $$log; echo "rule $(rule): not rejected as expected (see $$log)"; fi;) \
	if [ $$rejected -eq $(words $(ECO_KAT_BAD)) ]; then echo "eco-known-answers-bad: PASS"; \
	else echo "eco-known-answers-bad: FAIL"; exit 1; fi

# the patched bench on the patched RTL through sign-off; CI runs the first
# three groups
ECO_BENCH_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: eco-bench
eco-bench: eco-source
	signoff run signoff/rdo_top_eco.toml --only $(ECO_BENCH_GROUPS) -D partition_views=$(PART_VIEWS) \
	  --out $(ECO_BUILD)/function -j $(THREADS)

# RTL with the kit's cell models and the bench's memory models
ECO_CELL_FILES := +define+FUNCTIONAL $(filter %_udp.v %_stdcell.v,$(SIM_CELL_MODELS))
eco_rtl = $(patsubst $(RTL_DIR)/%,$(1)/rtl/%,$(RTL_FILES))

# $(call eco_bench_list,FILE,RTL_ROOT,BENCH_ROOT): the top bench of BENCH_ROOT on the RTL of RTL_ROOT
eco_bench_list = printf '%s\n' $(ECO_CELL_FILES) +incdir+$(3)/tb $(call eco_rtl,$(2)) \
	$(3)/tb/sram_256x48_model.sv $(3)/tb/sram_256x64_model.sv $(3)/model/rdo_model_pkg.sv $(3)/tb/rdo_tb.sv > $(1)

# $(call eco_unit_list,FILE,RTL_ROOT,BENCH): a unit bench of the patched tree
eco_unit_list = printf '%s\n' $(ECO_CELL_FILES) $(call eco_rtl,$(2)) \
	$(ECO_SRC)/tb/sram_256x48_model.sv $(ECO_SRC)/tb/sram_256x64_model.sv $(ECO_SRC)/tb/unit/$(3).sv > $(1)

# the unit benches that the patch changes, on the patched RTL
ECO_UNITS := rdo_event_packer_tb rdo_top_regs_tb rdo_top_smoke_tb

.PHONY: eco-units
eco-units: eco-source
	@mkdir -p $(ECO_SIM)/units; failed=0; \
	$(foreach unit,$(ECO_UNITS),log=$(ECO_SIM)/units/$(unit).log; \
	  $(call eco_unit_list,$(ECO_SIM)/units/$(unit).f,$(ECO_SRC),$(unit)); \
	  $(call simulate,$(ECO_SIM)/units/$(unit).f,$(unit),$$log,); status=$$?; \
	  ($(call sim_verdict,$(unit),$$log,BENCH PASS)) || failed=$$((failed + 1));) \
	if [ $$failed -eq 0 ]; then echo "eco-units: PASS"; else echo "eco-units: FAIL ($$failed benches)"; exit 1; fi

# Each release's bench must reject the other release's RTL: the registers
# run on ID and the sizes run on the trailers. The patched unit benches
# must reject the RTL of release 1.0. The registers run, held to the kinds
# of event that the stalls run must give, must fail on exactly those three.
# The stalls run on a model whose OCCUPANCY stops at 1024 must fail on the
# two reads of a full derandomizer alone, one in each step that fills it.
ECO_KINDS_BAD := $(ECO_SIM)/kinds_bad
ECO_OCCUPANCY_BAD := $(ECO_SIM)/occupancy_1024
ECO_OCCUPANCY_PATCH := $(CURDIR)/tests/cases/occupancy_bad/limit_1024.patch
ECO_OCCUPANCY_ERROR := read of 038 gave 00000403, expected 00000400
ECO_OCCUPANCY_STEPS := a trailer that waits for room|a header that waits for room
ECO_BAD_CASES := bench-1.1-on-rtl-1.0 bench-1.0-on-rtl-1.1
ECO_BAD_RTL_bench-1.1-on-rtl-1.0 := $(CURDIR)
ECO_BAD_BENCH_bench-1.1-on-rtl-1.0 := $(ECO_SRC)
ECO_BAD_RTL_bench-1.0-on-rtl-1.1 := $(ECO_SRC)
ECO_BAD_BENCH_bench-1.0-on-rtl-1.1 := $(CURDIR)
ECO_BAD_RUNS := registers sizes
ECO_BAD_ERROR_registers := ERROR .*read of 000 gave 52444f0[12]
ECO_BAD_ERROR_sizes := ERROR .*word [0-9]+: seen [c-f][0-9a-f]{9}, expected [c-f]

.PHONY: eco-bench-bad
eco-bench-bad: eco-source
	@rejected=0; total=0; \
	$(foreach case,$(ECO_BAD_CASES),mkdir -p $(ECO_SIM)/$(case); \
	  $(call eco_bench_list,$(ECO_SIM)/$(case)/bench.f,$(ECO_BAD_RTL_$(case)),$(ECO_BAD_BENCH_$(case))); \
	  $(foreach run,$(ECO_BAD_RUNS),log=$(ECO_SIM)/$(case)/$(run).log; total=$$((total + 1)); \
	    $(call simulate,$(ECO_SIM)/$(case)/bench.f,rdo_tb,$$log,+test=$(run)); \
	    if grep -q '^BENCH FAIL' $$log && grep -Eq '$(ECO_BAD_ERROR_$(run))' $$log; then \
	      echo "$(case) $(run): rejected, $$(grep -Ec '^ERROR' $$log) errors, first: $$(grep -Em 1 '$(ECO_BAD_ERROR_$(run))' $$log)"; \
	      rejected=$$((rejected + 1)); \
	    else echo "$(case) $(run): not rejected as expected (see $$log)"; fi;)) \
	mkdir -p $(ECO_SIM)/units_rtl_1.0; \
	$(foreach unit,$(ECO_UNITS),log=$(ECO_SIM)/units_rtl_1.0/$(unit).log; total=$$((total + 1)); \
	  $(call eco_unit_list,$(ECO_SIM)/units_rtl_1.0/$(unit).f,$(CURDIR),$(unit)); \
	  $(call simulate,$(ECO_SIM)/units_rtl_1.0/$(unit).f,$(unit),$$log,); \
	  if grep -q '^BENCH FAIL' $$log; then echo "$(unit) on rtl 1.0: rejected"; rejected=$$((rejected + 1)); \
	  else echo "$(unit) on rtl 1.0: not rejected (see $$log)"; fi;) \
	rm -rf $(ECO_KINDS_BAD) && mkdir -p $(ECO_KINDS_BAD) && cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_KINDS_BAD)/; \
	sed -i 's/^      "stalls": begin$$/      "registers": begin/' $(ECO_KINDS_BAD)/tb/rdo_tb.sv; \
	$(call eco_bench_list,$(ECO_KINDS_BAD)/bench.f,$(ECO_SRC),$(ECO_KINDS_BAD)); \
	log=$(ECO_KINDS_BAD)/registers.log; total=$$((total + 1)); \
	$(call simulate,$(ECO_KINDS_BAD)/bench.f,rdo_tb,$$log,+test=registers); \
	if grep -q '^BENCH FAIL' $$log && [ $$(grep -c '^ERROR' $$log) -eq 3 ] \
	  && grep -q "no event of the kind 'FULL'" $$log && grep -q "no event of the kind 'trailer waited for room'" $$log \
	  && grep -q "no event of the kind 'header waited for room'" $$log; then \
	  echo "kinds of the stalls run in the registers run: rejected"; rejected=$$((rejected + 1)); \
	else echo "kinds of the stalls run in the registers run: not rejected as expected (see $$log)"; fi; \
	rm -rf $(ECO_OCCUPANCY_BAD) && mkdir -p $(ECO_OCCUPANCY_BAD) && cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_OCCUPANCY_BAD)/; \
	log=$(ECO_OCCUPANCY_BAD)/stalls.log; total=$$((total + 1)); \
	if patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_OCCUPANCY_BAD) -i $(ECO_OCCUPANCY_PATCH) \
	  > $(ECO_OCCUPANCY_BAD)/patch.log 2>&1; then \
	  $(call eco_bench_list,$(ECO_OCCUPANCY_BAD)/bench.f,$(ECO_SRC),$(ECO_OCCUPANCY_BAD)); \
	  $(call simulate,$(ECO_OCCUPANCY_BAD)/bench.f,rdo_tb,$$log,+test=stalls); \
	  awk '/^ *[0-9.]+ ns [a-z]/ { sub(/^ *[0-9.]+ ns /, ""); sub(/:.*/, ""); step = $$0 } \
	    /^ERROR/ { sub(/^ERROR .* cycle [0-9]+: /, ""); print step "|" $$0 }' $$log > $(ECO_OCCUPANCY_BAD)/errors.txt; \
	  printf '%s\n' "$(ECO_OCCUPANCY_STEPS)" | tr '|' '\n' | sed 's/$$/|$(ECO_OCCUPANCY_ERROR)/' \
	    > $(ECO_OCCUPANCY_BAD)/expected.txt; \
	  if grep -q '^BENCH FAIL' $$log && cmp -s $(ECO_OCCUPANCY_BAD)/errors.txt $(ECO_OCCUPANCY_BAD)/expected.txt; then \
	    echo "stalls run on an OCCUPANCY limit of 1024: rejected, $$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log)"; \
	    rejected=$$((rejected + 1)); \
	  else cat $(ECO_OCCUPANCY_BAD)/errors.txt; \
	    echo "stalls run on an OCCUPANCY limit of 1024: not rejected as expected (see $$log)"; fi; \
	else cat $(ECO_OCCUPANCY_BAD)/patch.log; echo "stalls run on an OCCUPANCY limit of 1024: limit_1024.patch does not apply"; fi; \
	if [ $$rejected -eq $$total ]; then echo "eco-bench-bad: PASS"; else echo "eco-bench-bad: FAIL"; exit 1; fi
