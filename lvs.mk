# LVS of each level's GDS with the kit's KLayout deck, against a CDL netlist
# written from the level's final database
LVS_DIR := $(BUILD_ROOT)/lvs
LVS_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs
LVS_DECK_FILES := $(LVS_DECK_DIR)/run_lvs.py $(LVS_DECK_DIR)/sg13g2.lvs $(sort $(wildcard $(LVS_DECK_DIR)/rule_decks/*.lvs))
LVS_CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
lvs_macro_cdl = $(foreach macro,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$(macro).cdl)
LVS_CDL = $(KLAYOUT_PYTHON) $(CURDIR)/scripts/handoff/cdl.py

# The deck sets no thread count, and KLayout runs it on one core. Only the
# dump of the connections takes THREADS.
LVS_MODE := deep
# the top's run with the macros blanked took 6,961 s on release 1.2's GDS,
# within 4% of a two-hour limit, so a level gets four hours
LVS_TIMEOUT ?= 14400

# the final layouts: the partition's view and the top, which
# holds the partitions and macros as drawn in their own GDS
LVS_DB_$(PART) := $(PART_RESULTS)/6_final.odb
LVS_DB_$(TOP) := $(TOP_RESULTS)/6_final.odb
LVS_GDS_$(PART) := $(PART_VIEWS)/$(PART).gds
LVS_GDS_$(TOP) := $(TOP_RESULTS)/6_final.gds

# The kit's SRAM macros do not match their own CDL in the kit's deck (two
# leaf cells, RSC_IHPSG13_CDLYX1_DUMMY and RSC_IHPSG13_WLDRVX8), and the deck
# then compares nothing above them. The second run therefore uses a run-time
# copy of the deck with one line added after its alignment, which blanks the
# macros in both netlists so that they are compared at their pins alone.
LVS_BLACKBOX_DECK := $(LVS_DIR)/deck_blackbox
LVS_BLACKBOX_LINE := blank_circuit('RM_IHPSG13_1P_*')

LVS_CELLS_$(PART) := $(LVS_CELL_CDL) $(call lvs_macro_cdl,$(MACROS_$(PART)))
LVS_CELLS_$(TOP) := $(LVS_CELL_CDL) $(call lvs_macro_cdl,$(MACROS_$(TOP)))
LVS_BLOCKS_$(PART) :=
LVS_BLOCKS_$(TOP) := $(PART)

# what a level's netlist refers to, in the order of the run's includes
lvs_block_cdl = $(foreach block,$(1),$(LVS_DIR)/$(block)/$(block).cdl)
LVS_INCLUDES_$(PART) = $(LVS_CELLS_$(PART))
LVS_INCLUDES_$(TOP) = $(LVS_CELLS_$(TOP)) $(call lvs_macro_cdl,$(MACROS_$(PART))) $(call lvs_block_cdl,$(PART))

# $(call lvs_deck,LEVEL,CDL,DIR,DECK): a wrapper that includes the netlist and all
# it refers to, then the deck on the level's GDS in DIR, with its time and
# peak memory, and the verdict as the last line of DIR/verdict.txt
define lvs_deck
	@rm -rf $(3) && mkdir -p $(3)
	@$(LVS_CDL) wrapper --top $(1) $(foreach file,$(LVS_INCLUDES_$(1)) $(2),--include $(file)) --out $(3)/run.cdl
	@echo "lvs $(1): the deck on $(LVS_GDS_$(1)), $(LVS_MODE) mode, at most $(LVS_TIMEOUT) s"
	@cd $(3) && /usr/bin/time -f '%e s, %M kB' -o $(3)/usage.txt timeout $(LVS_TIMEOUT) \
	  $(KLAYOUT_PYTHON) $(4)/run_lvs.py --layout=$(LVS_GDS_$(1)) --netlist=$(3)/run.cdl \
	  --run_dir=$(3)/run --topcell=$(1) --run_mode=$(LVS_MODE) > $(3)/deck.log 2>&1; \
	echo $$? > $(3)/status.txt
	@$(LVS_CDL) report --level $(1) --dir $(3) --timeout $(LVS_TIMEOUT) | tee $(3)/verdict.txt
endef

# $(call lvs_level,LEVEL)
define lvs_level
$(LVS_DIR)/$(1)/stamps/cdl.sha: $(call lvs_block_cdl,$(LVS_BLOCKS_$(1))) FORCE
	$$(call stamp,$$@,$(LVS_DB_$(1)) $(LVS_CELLS_$(1)) $(call lvs_block_cdl,$(LVS_BLOCKS_$(1))) \
	  $(HANDOFF_SCRIPTS)/connections.tcl scripts/handoff/cdl.py)

$(LVS_DIR)/$(1)/$(1).cdl: $(LVS_DIR)/$(1)/stamps/cdl.sha
	@mkdir -p $(LVS_DIR)/$(1)/logs
	@rm -f $$@
	@CONNECTIONS_DB=$(LVS_DB_$(1)) CONNECTIONS_FILE=$(LVS_DIR)/$(1)/$(1).connections \
	  $$(call pnr_script,lvs/$(1),$(HANDOFF_SCRIPTS)/connections.tcl,connections)
	@$(LVS_CDL) netlist --connections $(LVS_DIR)/$(1)/$(1).connections \
	  $(foreach file,$(LVS_CELLS_$(1)),--cdl $(file)) \
	  $(foreach block,$(LVS_BLOCKS_$(1)),--block $(block)=$(LVS_DIR)/$(block)/$(block).cdl) \
	  --source $(patsubst $(CURDIR)/%,%,$(LVS_DB_$(1))) --out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(LVS_DIR)/$(1)/stamps/run.sha: $(LVS_DIR)/$(1)/$(1).cdl FORCE
	$$(call stamp,$$@,$(LVS_GDS_$(1)) $(LVS_INCLUDES_$(1)) $$< $(LVS_DECK_FILES))

# A finished comparison is kept until its inputs change, whatever it found.
# A run that stopped leaves no stamp, so that the next one runs again.
$(LVS_DIR)/$(1)/verdict.txt: $(LVS_DIR)/$(1)/stamps/run.sha
	$$(call lvs_deck,$(1),$(LVS_DIR)/$(1)/$(1).cdl,$(LVS_DIR)/$(1)/deck,$(LVS_DECK_DIR))
	@cp $(LVS_DIR)/$(1)/deck/verdict.txt $$@
	@tail -n 1 $$@ | grep -q '^lvs $(1): PASS' || { \
	  tail -n 1 $$@ | grep -q '^lvs $(1): FAIL (netlists do not match' || rm -f $$<; exit 1; }

$(LVS_DIR)/$(1)/stamps/blackbox.sha: $(LVS_DIR)/$(1)/$(1).cdl $(LVS_BLACKBOX_DECK)/sg13g2.lvs FORCE
	$$(call stamp,$$@,$(LVS_GDS_$(1)) $(LVS_INCLUDES_$(1)) $$< $(LVS_BLACKBOX_DECK)/sg13g2.lvs)

$(LVS_DIR)/$(1)/blackbox/verdict.txt: $(LVS_DIR)/$(1)/stamps/blackbox.sha
	$$(call lvs_deck,$(1),$(LVS_DIR)/$(1)/$(1).cdl,$(LVS_DIR)/$(1)/blackbox/deck,$(LVS_BLACKBOX_DECK))
	@cp $(LVS_DIR)/$(1)/blackbox/deck/verdict.txt $$@
	@tail -n 1 $$@ | grep -q '^lvs $(1): PASS' || { \
	  tail -n 1 $$@ | grep -q '^lvs $(1): FAIL (netlists do not match' || rm -f $$<; exit 1; }
endef

# the deck's copy with the macros blanked; the line must land exactly once
$(LVS_BLACKBOX_DECK)/sg13g2.lvs: $(LVS_DECK_FILES)
	@rm -rf $(LVS_BLACKBOX_DECK) && mkdir -p $(LVS_BLACKBOX_DECK)
	@cp -r $(LVS_DECK_DIR)/run_lvs.py $(LVS_DECK_DIR)/rule_decks $(LVS_BLACKBOX_DECK)/
	@sed "/^  align\$$/a\  $(LVS_BLACKBOX_LINE)" $(LVS_DECK_DIR)/sg13g2.lvs > $@.new
	@test "$$(grep -cxF "  $(LVS_BLACKBOX_LINE)" $@.new)" = 1 \
	  || { rm -f $@.new; echo "lvs: FAIL (the macros' blank line did not land once in the deck's copy)"; exit 1; }
	@mv $@.new $@
$(foreach level,$(PART) $(TOP),$(eval $(call lvs_level,$(level))))

# each level's verdict in a make of its own, the partition first, whose
# netlist the top's names
LVS_LEVELS ?= $(PART) $(TOP)

.PHONY: lvs-kit lvs-kit-blackbox lvs-kit-bad
lvs-kit: LVS_VERDICT = verdict.txt
lvs-kit: LVS_NAME = lvs-kit
lvs-kit-blackbox: LVS_VERDICT = blackbox/verdict.txt
lvs-kit-blackbox: LVS_NAME = lvs-kit-blackbox
lvs-kit lvs-kit-blackbox:
	@mkdir -p $(LVS_DIR) && rm -f $(LVS_DIR)/$(LVS_NAME).txt
	@for level in $(LVS_LEVELS); do \
	  verdict=$(LVS_DIR)/$$level/$(LVS_VERDICT); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$verdict; status=$$?; \
	  line=$$(tail -n 1 $$verdict 2>/dev/null); \
	  if [ $$status -ne 0 ] && ! echo "$$line" | grep -q "^lvs $$level: FAIL"; then \
	    line="lvs $$level: FAIL (no verdict, the netlist or the run stopped, exit $$status)"; fi; \
	  echo "$$line" >> $(LVS_DIR)/$(LVS_NAME).txt; \
	done
	@echo; cat $(LVS_DIR)/$(LVS_NAME).txt
	@failed=$$(grep -v ': PASS' $(LVS_DIR)/$(LVS_NAME).txt | sed 's/^lvs \([^:]*\):.*/\1/' | tr '\n' ' '); \
	if [ -z "$$failed" ]; then echo "$(LVS_NAME): PASS"; else echo "$(LVS_NAME): FAIL ($${failed% })"; exit 1; fi

# The partition's netlist with the inputs of two inverters exchanged must be
# rejected for a mismatch in the partition itself that names one of the two
# inverters. A run that stops, or a mismatch elsewhere that leaves the
# partition uncompared, is no rejection, so the case runs on the deck's copy
# with the macros blanked.
LVS_BAD_DIR := $(LVS_DIR)/bad
LVS_BAD_MASTER := sg13g2_inv_1
LVS_BAD_PIN := A

lvs-kit-bad: $(LVS_DIR)/$(PART)/$(PART).cdl $(LVS_BLACKBOX_DECK)/sg13g2.lvs
	@rm -rf $(LVS_BAD_DIR) && mkdir -p $(LVS_BAD_DIR)
	@$(PYTHON) tests/cases/lvs_bad/swap.py --cdl $< --cell-cdl $(LVS_CELL_CDL) --master $(LVS_BAD_MASTER) \
	  --pin $(LVS_BAD_PIN) --out $(LVS_BAD_DIR)/$(PART).cdl > $(LVS_BAD_DIR)/swapped.txt \
	  || { cat $(LVS_BAD_DIR)/swapped.txt; echo "lvs-kit-bad: FAIL (case not made)"; exit 1; }
	@head -n 1 $(LVS_BAD_DIR)/swapped.txt
	$(call lvs_deck,$(PART),$(LVS_BAD_DIR)/$(PART).cdl,$(LVS_BAD_DIR)/deck,$(LVS_BLACKBOX_DECK))
	@verdict=$$(tail -n 1 $(LVS_BAD_DIR)/deck/verdict.txt); found=; \
	for name in $$(sed -n 's/^instances //p' $(LVS_BAD_DIR)/swapped.txt); do \
	  grep -qixF "$(PART) instances $$name" $(LVS_BAD_DIR)/deck/unmatched.txt 2>/dev/null && found="$$found $$name"; \
	done; \
	if echo "$$verdict" | grep -q '^lvs $(PART): FAIL (netlists do not match: \(.*, \)\?$(PART)\(, .*\)\? differ' \
	  && [ -n "$$found" ]; then echo "lvs-kit-bad: PASS (rejected, unmatched:$$found)"; \
	else echo "lvs-kit-bad: FAIL (the swap was not rejected in $(PART) itself)"; exit 1; fi
