# Trial metal-only change of the routed top: revision 0x03 in metal and one
# spare gate in the fast command decoder. Its RTL and bench are copies with
# the patches of eco/ on top; the layout is made by trial.mk from the
# candidate's routed top, and signed off with signoff/rdo_top_trial.toml.
TRIAL_BUILD := $(BUILD_ROOT)/trial
TRIAL_STAMPS := $(TRIAL_BUILD)/stamps
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_SYNTH := $(TRIAL_BUILD)/synth
TRIAL_PATCHES := eco/revision.patch eco/bench.patch
TRIAL_REVISION := 0x03

# the bench left as it is on the patched RTL, which must fail
TRIAL_BAD_SRC := $(TRIAL_BUILD)/src_old_bench
TRIAL_BAD_PATCHES := eco/revision.patch

$(TRIAL_STAMPS)/source.sha: FORCE
	$(call stamp,$@,$(sort $(shell find rtl tb model -type f)) design.json designs/$(PART).json $(TRIAL_PATCHES))

# $(call trial_tree,FOLDER,PATCHES): rtl/, tb/ and model/ copied with the
# patches on top, and both levels' design descriptions pointed at the copy.
# A hunk that needs fuzz fails, and a failed patch leaves no tree behind.
# Paths are rewritten in values only, since "model" is also a key.
define trial_tree
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb model $(1)/
	@for file in $(2); do \
	  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$file > $(1)/patch.log 2>&1; then \
	    cat $(1)/patch.log; rm -rf $(1); echo "trial-source: FAIL ($$file does not apply)"; exit 1; \
	  fi; \
	  grep '^patching' $(1)/patch.log | sed "s|^patching file|$$file:|"; \
	done
	@mkdir -p $(1)/designs
	@for file in design.json designs/$(PART).json; do \
	  sed -E 's#"(rtl|tb|model)(/[^"]*)?"(,|]|$$)#"$(patsubst $(CURDIR)/%,%,$(1))/\1\2"\3#g' $$file > $(1)/$$file.tmp; \
	  for path in $$(grep -o '"$(patsubst $(CURDIR)/%,%,$(1))/[^"]*"' $(1)/$$file.tmp | tr -d '"'); do \
	    test -e $$path || { rm -rf $(1); echo "trial-source: FAIL ($$path is missing)"; exit 1; }; done; \
	  mv $(1)/$$file.tmp $(1)/$$file; \
	done
endef

.PHONY: trial-source trial-synth trial-check trial-signoff trial-bench-bad trial
trial-source: $(TRIAL_SRC)/design.json

$(TRIAL_SRC)/design.json: $(TRIAL_STAMPS)/source.sha
	$(call trial_tree,$(TRIAL_SRC),$(TRIAL_PATCHES))

$(TRIAL_BAD_SRC)/design.json: $(TRIAL_STAMPS)/source.sha
	$(call trial_tree,$(TRIAL_BAD_SRC),$(TRIAL_BAD_PATCHES))

# synthesis of the patched RTL with the base top's settings, for the
# equivalence of the trial's netlist
trial-synth: $(TRIAL_SYNTH)/$(TOP).v

$(TRIAL_STAMPS)/synth.sha: $(TRIAL_SRC)/design.json FORCE
	$(call stamp,$@,$(TRIAL_SRC)/rtl/*.sv $(SDC_$(TOP)) tools/synth.tcl tools/tools.mk $(PART_VIEW_FILES))

$(TRIAL_SYNTH)/$(TOP).v: $(TRIAL_STAMPS)/synth.sha
	$(call synthesize_rtl,$(TOP),$(TRIAL_SRC)/rtl,$(TRIAL_SYNTH),$(TRIAL_BUILD)/logs/synth.log)

# the revision bits of the trial's layout and netlist read 0x03
trial-check: trial-layout $(TRIAL_SYNTH)/$(TOP).v
	@$(PYTHON) scripts/check_revision.py --expect $(TRIAL_REVISION) --def $(TRIAL_BUILD)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	@$(PYTHON) scripts/check_revision.py --expect $(TRIAL_REVISION) --verilog $(TRIAL_SYNTH)/$(TOP).v

# The whole sign-off run of the trial. Its top takes the partition's
# layout as the base has it, and sign-off wants that partition signed off
# on the same RTL, which here is the patched copy, so the partition's run
# comes first.
trial-signoff: trial-check
	signoff run signoff/$(PART).toml -D partition_design=$(patsubst $(CURDIR)/%,%,$(TRIAL_SRC))/designs/$(PART).json \
	  --out $(TRIAL_BUILD)/signoff_partition -j $(THREADS) > $(TRIAL_BUILD)/logs/signoff_partition.log 2>&1; \
	status=$$?; grep -E '^SIGNOFF' $(TRIAL_BUILD)/logs/signoff_partition.log; [ $$status -eq 0 ] || exit $$status
	signoff run signoff/rdo_top_trial.toml -D partition_views=$(PART_VIEWS) --out $(TRIAL_BUILD)/signoff \
	  -j $(THREADS) > $(TRIAL_BUILD)/logs/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' $(TRIAL_BUILD)/logs/signoff.log; exit $$status

# The bench of the base, which expects ID 0x52444F02, on the patched RTL and
# on the trial's netlist must fail.
trial-bench-bad: $(TRIAL_BAD_SRC)/design.json $(TRIAL_SYNTH)/$(TOP).v
	@test -f $(TRIAL_BUILD)/6_final.def || (echo "trial-bench-bad: no trial layout (make trial-layout)"; exit 1)
	@signoff run signoff/rdo_top_trial.toml --only bench,gatesim -D partition_views=$(PART_VIEWS) \
	  -D trial_source=$(patsubst $(CURDIR)/%,%,$(TRIAL_BAD_SRC)) --out $(TRIAL_BUILD)/bench_bad -j $(THREADS) \
	  > $(TRIAL_BUILD)/logs/bench_bad.log 2>&1; \
	grep -E '^(PASS|FAIL) +(bench|gatesim)|^SIGNOFF' $(TRIAL_BUILD)/logs/bench_bad.log; \
	if grep -q '^FAIL  bench' $(TRIAL_BUILD)/logs/bench_bad.log && grep -q '^FAIL  gatesim' $(TRIAL_BUILD)/logs/bench_bad.log; then \
	  echo "trial-bench-bad: PASS"; else echo "trial-bench-bad: FAIL (the old bench was not rejected)"; exit 1; fi

trial: trial-layout
	$(MAKE) --no-print-directory trial-signoff
	$(MAKE) --no-print-directory trial-bench-bad
