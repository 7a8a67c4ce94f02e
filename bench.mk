BENCH_BUILD := $(BUILD_ROOT)/bench
CRC_KAT := $(CURDIR)/tests/cases/crc

# RTL with the kit's cell models and the bench's memory models
BENCH_CELL_FILES := +define+FUNCTIONAL $(filter %_udp.v %_stdcell.v,$(SIM_CELL_MODELS))

# $(call bench_list,FILE,BENCH_ROOT): the system bench of BENCH_ROOT on the RTL
bench_list = printf '%s\n' $(BENCH_CELL_FILES) +incdir+$(2)/tb $(RTL_FILES) \
	$(2)/tb/sram_256x48_model.sv $(2)/tb/sram_256x64_model.sv $(2)/model/rdo_model_pkg.sv $(2)/tb/rdo_tb.sv > $(1)

# $(call unit_list,FILE,BENCH_FILE,RTL): a unit bench on the RTL given
unit_list = printf '%s\n' $(BENCH_CELL_FILES) $(3) \
	$(CURDIR)/tb/sram_256x48_model.sv $(CURDIR)/tb/sram_256x64_model.sv $(2) > $(1)

# the event's CRC from the model against the known answers
KAT_OPTIONS := +answers=$(CRC_KAT)/known_answers.txt +rule=1.1

# $(call known_answers,DIR,MODEL): the test on one copy of the model
define known_answers
	mkdir -p $(1); printf '%s\n' $(2) $(CRC_KAT)/crc_known_answers.sv > $(1)/known_answers.f; \
	$(call simulate,$(1)/known_answers.f,crc_known_answers,$(1)/known_answers.log,$(KAT_OPTIONS))
endef

.PHONY: known-answers known-answers-bad
known-answers:
	@rm -rf $(BENCH_BUILD)/known_answers
	@$(call known_answers,$(BENCH_BUILD)/known_answers,$(CURDIR)/model/rdo_model_pkg.sv); status=$$?; \
	grep -E '^(PASS|FAIL) ' $(BENCH_BUILD)/known_answers/known_answers.log; \
	$(call sim_verdict,known-answers,$(BENCH_BUILD)/known_answers/known_answers.log,KNOWN ANSWERS PASS)

# A model that runs the 40-bit update over the trailer with its CRC field
# zero must fail on the trailer alone, with the value that its rule gives.
KAT_BAD := $(BENCH_BUILD)/zeroed-field

known-answers-bad:
	@rm -rf $(KAT_BAD) && mkdir -p $(KAT_BAD)
	@cp -r model $(KAT_BAD)/
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(KAT_BAD) -i $(CRC_KAT)/zeroed_field.patch \
	  > $(KAT_BAD)/patch.log 2>&1 || { cat $(KAT_BAD)/patch.log; echo "known-answers-bad: FAIL (zeroed_field.patch)"; exit 1; }
	@log=$(KAT_BAD)/run/known_answers.log; \
	$(call known_answers,$(KAT_BAD)/run,$(KAT_BAD)/model/rdo_model_pkg.sv); \
	if grep -q '^KNOWN ANSWERS FAIL' $$log && [ $$(grep -c '^FAIL ' $$log) -eq 1 ] \
	  && grep -q '^FAIL trailer: .*(the trailer of rule zeroed-field)$$' $$log; then \
	  echo "zeroed field: rejected, $$(grep '^FAIL ' $$log)"; echo "known-answers-bad: PASS"; \
	else grep -E '^(PASS|FAIL|error)' $$log; echo "known-answers-bad: FAIL (see $$log)"; exit 1; fi

# every unit bench on the RTL
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))

.PHONY: units
units:
	@mkdir -p $(BENCH_BUILD)/units; failed=""; \
	$(foreach unit,$(UNIT_BENCHES),log=$(BENCH_BUILD)/units/$(unit).log; \
	  $(call unit_list,$(BENCH_BUILD)/units/$(unit).f,$(CURDIR)/tb/unit/$(unit).sv,$(RTL_FILES)); \
	  $(call simulate,$(BENCH_BUILD)/units/$(unit).f,$(unit),$$log,); status=$$?; \
	  if ($(call sim_verdict,$(unit),$$log,BENCH PASS)); then :; else failed="$$failed $(unit)"; fi;) \
	if [ -z "$$failed" ]; then echo "units: PASS ($(words $(UNIT_BENCHES)) benches)"; \
	else echo "units: FAIL ($$(echo $$failed))"; exit 1; fi

# The registers run, held to the kinds of event that the stalls run must
# give, must fail on exactly those three. The stalls run on a model whose
# OCCUPANCY stops at 1024 must fail on the two reads of a full derandomizer
# alone, one in each step that fills it.
KINDS_BAD := $(BENCH_BUILD)/kinds_bad
OCCUPANCY_BAD := $(BENCH_BUILD)/occupancy_1024
OCCUPANCY_PATCH := $(CURDIR)/tests/cases/occupancy_bad/limit_1024.patch
OCCUPANCY_ERROR := read of 038 gave 00000403, expected 00000400
OCCUPANCY_STEPS := a trailer that waits for room|a header that waits for room

.PHONY: bench-bad
bench-bad:
	@rejected=0; total=0; \
	rm -rf $(KINDS_BAD) && mkdir -p $(KINDS_BAD) && cp -r tb model $(KINDS_BAD)/; \
	sed -i 's/^      "stalls": begin$$/      "registers": begin/' $(KINDS_BAD)/tb/rdo_tb.sv; \
	$(call bench_list,$(KINDS_BAD)/bench.f,$(KINDS_BAD)); \
	log=$(KINDS_BAD)/registers.log; total=$$((total + 1)); \
	$(call simulate,$(KINDS_BAD)/bench.f,rdo_tb,$$log,+test=registers); \
	if grep -q '^BENCH FAIL' $$log && [ $$(grep -c '^ERROR' $$log) -eq 3 ] \
	  && grep -q "no event of the kind 'FULL'" $$log && grep -q "no event of the kind 'trailer waited for room'" $$log \
	  && grep -q "no event of the kind 'header waited for room'" $$log; then \
	  echo "kinds of the stalls run in the registers run: rejected"; rejected=$$((rejected + 1)); \
	else echo "kinds of the stalls run in the registers run: not rejected as expected (see $$log)"; fi; \
	rm -rf $(OCCUPANCY_BAD) && mkdir -p $(OCCUPANCY_BAD) && cp -r tb model $(OCCUPANCY_BAD)/; \
	log=$(OCCUPANCY_BAD)/stalls.log; total=$$((total + 1)); \
	if patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(OCCUPANCY_BAD) -i $(OCCUPANCY_PATCH) \
	  > $(OCCUPANCY_BAD)/patch.log 2>&1; then \
	  $(call bench_list,$(OCCUPANCY_BAD)/bench.f,$(OCCUPANCY_BAD)); \
	  $(call simulate,$(OCCUPANCY_BAD)/bench.f,rdo_tb,$$log,+test=stalls); \
	  awk '/^ *[0-9.]+ ns [a-z]/ { sub(/^ *[0-9.]+ ns /, ""); sub(/:.*/, ""); step = $$0 } \
	    /^ERROR/ { sub(/^ERROR .* cycle [0-9]+: /, ""); print step "|" $$0 }' $$log > $(OCCUPANCY_BAD)/errors.txt; \
	  printf '%s\n' "$(OCCUPANCY_STEPS)" | tr '|' '\n' | sed 's/$$/|$(OCCUPANCY_ERROR)/' \
	    > $(OCCUPANCY_BAD)/expected.txt; \
	  if grep -q '^BENCH FAIL' $$log && cmp -s $(OCCUPANCY_BAD)/errors.txt $(OCCUPANCY_BAD)/expected.txt; then \
	    echo "stalls run on an OCCUPANCY limit of 1024: rejected, $$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log)"; \
	    rejected=$$((rejected + 1)); \
	  else cat $(OCCUPANCY_BAD)/errors.txt; \
	    echo "stalls run on an OCCUPANCY limit of 1024: not rejected as expected (see $$log)"; fi; \
	else cat $(OCCUPANCY_BAD)/patch.log; echo "stalls run on an OCCUPANCY limit of 1024: limit_1024.patch does not apply"; fi; \
	if [ $$rejected -eq $$total ]; then echo "bench-bad: PASS"; else echo "bench-bad: FAIL"; exit 1; fi

# The lane bench must reject a lane whose counters open their gates on a hit
# while the increment no longer saturates (a full counter then wraps), and a
# lane in which one row's counter gate takes the inverted clock (that counter
# then moves half a core cycle early).
COUNTER_BAD := $(BENCH_BUILD)/counter_gate_bad
COUNTER_BAD_CASES := wrap_at_full inverted_clock
COUNTER_BAD_ERROR_wrap_at_full := written a cycle before a hit reads 0x0000, expected 0xffff
COUNTER_BAD_ERROR_inverted_clock := counter 3 reads 0x0001 after the falling edge, expected 0x0000
# every error of the inverted clock must name the counter of row 3
COUNTER_BAD_ONLY_inverted_clock := counter 3 [a-z]

.PHONY: counter-gate-bad
counter-gate-bad:
	@rejected=0; \
	$(foreach case,$(COUNTER_BAD_CASES),dir=$(COUNTER_BAD)/$(case); log=$$dir/lane.log; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  if patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $$dir \
	    -i $(CURDIR)/tests/cases/counter_gate_bad/$(case).patch > $$dir/patch.log 2>&1; then \
	    $(call unit_list,$$dir/lane.f,$(CURDIR)/tb/unit/rdo_column_lane_tb.sv,$(patsubst $(RTL_DIR)/%,$$dir/rtl/%,$(RTL_FILES))); \
	    $(call simulate,$$dir/lane.f,rdo_column_lane_tb,$$log,); \
	    if grep -q '^BENCH FAIL' $$log && grep -q '$(COUNTER_BAD_ERROR_$(case))' $$log \
	      && [ $$(grep '^ERROR' $$log | grep -vc '$(or $(COUNTER_BAD_ONLY_$(case)),^ERROR)') -eq 0 ]; then \
	      echo "lane with $(case): rejected, $$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log)"; \
	      rejected=$$((rejected + 1)); \
	    else grep -E '^(BENCH|ERROR|error)' $$log | head -5; echo "lane with $(case): not rejected as expected (see $$log)"; fi; \
	  else cat $$dir/patch.log; echo "lane with $(case): $(case).patch does not apply"; fi;) \
	if [ $$rejected -eq $(words $(COUNTER_BAD_CASES)) ]; then echo "counter-gate-bad: PASS"; \
	else echo "counter-gate-bad: FAIL"; exit 1; fi

# The pixels run of the system bench must reject a counter whose saturation
# is wrong, in one lane of each partition: a row-1 counter of column 0 that
# wraps at 0xFFFF (seen only after the further hits), and a row-5 counter of
# column 3 that stops at 0xFFFE (seen in both read-backs). The two last steps
# of the run must name exactly those four pixels each.
SATURATION_BAD := $(BENCH_BUILD)/saturation_bad
SATURATION_CASES := wrap_one_counter stop_one_counter
SATURATION_FIRST_wrap_one_counter := none
SATURATION_SECOND_wrap_one_counter := 1,65,129,193
SATURATION_FIRST_stop_one_counter := 53,117,181,245
SATURATION_SECOND_stop_one_counter := 53,117,181,245

.PHONY: saturation-bad
saturation-bad:
	@rejected=0; \
	$(foreach case,$(SATURATION_CASES),dir=$(SATURATION_BAD)/$(case); log=$$dir/pixels.log; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  if patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $$dir \
	    -i $(CURDIR)/tests/cases/saturation_bad/$(case).patch > $$dir/patch.log 2>&1; then \
	    printf '%s\n' $(BENCH_CELL_FILES) +incdir+$(CURDIR)/tb $(patsubst $(RTL_DIR)/%,$$dir/rtl/%,$(RTL_FILES)) \
	      $(CURDIR)/tb/sram_256x48_model.sv $(CURDIR)/tb/sram_256x64_model.sv $(CURDIR)/model/rdo_model_pkg.sv \
	      $(CURDIR)/tb/rdo_tb.sv > $$dir/bench.f; \
	    $(call simulate,$$dir/bench.f,rdo_tb,$$log,+test=pixels); \
	    if $(PYTHON) scripts/saturation_errors.py $$log --first $(SATURATION_FIRST_$(case)) \
	      --second $(SATURATION_SECOND_$(case)) > $$dir/errors.txt; then \
	      echo "pixels run on $(case): rejected"; rejected=$$((rejected + 1)); \
	    else echo "pixels run on $(case): not rejected as expected (see $$log)"; fi; \
	    sed 's/^/  /' $$dir/errors.txt; \
	  else cat $$dir/patch.log; echo "pixels run on $(case): $(case).patch does not apply"; fi;) \
	if [ $$rejected -eq $(words $(SATURATION_CASES)) ]; then echo "saturation-bad: PASS"; \
	else echo "saturation-bad: FAIL"; exit 1; fi

# One run of the system bench on the RTL in the four-state simulator:
# make system-run TEST=pixels (the options of the run, +test= aside, in RUN_OPTIONS)
TEST ?= workload
RUN_OPTIONS ?=

.PHONY: system-run
system-run:
	@mkdir -p $(BENCH_BUILD)/system; \
	$(call bench_list,$(BENCH_BUILD)/system/bench.f,$(CURDIR)); \
	log=$(BENCH_BUILD)/system/$(TEST).log; \
	$(call simulate,$(BENCH_BUILD)/system/bench.f,rdo_tb,$$log,+test=$(TEST) $(RUN_OPTIONS)); status=$$?; \
	$(call sim_verdict,system run $(TEST),$$log,BENCH PASS)
