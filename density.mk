KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Density of Activ, GatPoly and the metals of both levels against the kit's
# density rules. The block has no fill, and the chip fills it, so a value
# outside the kit's limits is reported with its layer's verdict and does not
# fail. Only a measurement that cannot run fails.
DENSITY_DIR := $(BUILD_ROOT)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
DENSITY_PART_GDS ?= $(PART_RESULTS)/6_final.gds
DENSITY_CHECK = $(KLAYOUT_PYTHON) $(CURDIR)/scripts/density.py --deck $(DENSITY_DECK) --threads $(THREADS)

# The partition draws no TopMetal2, whose straps over it are the top's.
DENSITY_ABSENT_$(PART) := TopMetal2

# $(call density_run,DIR,NAME,GDS,CELLS): the report, the table of every
# window and the density over each placed instance of the cells
define density_run
	@mkdir -p $(1)
	@$(DENSITY_CHECK) $(3) $(foreach cell,$(4),--footprint $(cell)) \
	  $(foreach layer,$(DENSITY_ABSENT_$(2)),--absent $(layer)) \
	  --report $(1)/$(2).txt --csv $(1)/$(2).csv > $(1)/$(2).log 2>&1; \
	status=$$?; cat $(1)/$(2).log; \
	if [ $$status -eq 0 ] && tail -n 1 $(1)/$(2).log | grep -q '^density: PASS'; then :; else \
	  tail -n 1 $(1)/$(2).log | grep -q '^density: FAIL' || echo "density: FAIL ($(2) gave no verdict, exit $$status)"; \
	  exit 1; fi
endef

.PHONY: density density-bad
density:
	@mkdir -p $(DENSITY_DIR)
	@changed=$$(git -C $(CURDIR) status --porcelain -- density.mk scripts/density.py | cut -c4- | tr '\n' ' '); \
	echo "commit $$(git -C $(CURDIR) rev-parse --short HEAD)$${changed:+ +changes: $${changed% }}" > $(DENSITY_DIR)/made.txt
	@sha256sum $(DENSITY_TOP_GDS) $(DENSITY_PART_GDS) >> $(DENSITY_DIR)/made.txt
	$(call density_run,$(DENSITY_DIR),$(TOP),$(DENSITY_TOP_GDS),$(PART) $(MACROS_$(TOP)) $(MACROS_$(PART)))
	$(call density_run,$(DENSITY_DIR),$(PART),$(DENSITY_PART_GDS),$(MACROS_$(PART)))
	@echo "density: both levels measured at $$(head -n 1 $(DENSITY_DIR)/made.txt)"

# The generated block has one Activ window above the kit's maximum, GatPoly
# below its global minimum and one Metal3 window below the minimum, and
# nothing else outside the limits, and it must be reported with exactly
# that. The same block without TopMetal2 or without Activ must not be
# measured.
DENSITY_BAD_DIR := $(DENSITY_DIR)/bad
DENSITY_BAD_FINDINGS := \
  'outside: Activ window (800.000, 0.000)-(1600.000, 800.000) 67.50% above AFil.g3 65.00%' \
  'outside: GatPoly global 12.00% below GFil.g 15.00%' \
  'outside: Metal3 window (0.000, 0.000)-(800.000, 800.000) 20.00% below M3Fil.h 25.00%'
DENSITY_BAD_VERDICTS := over the kit's maximum: Activ; needs fill: GatPoly, Metal3; within the kit's limits as drawn: Metal1, Metal2, Metal4, Metal5, TopMetal1, TopMetal2)

# $(call density_missing,CASE,LAYER,DRAWING): the case without the layer is
# refused for its drawing
define density_missing
	@$(DENSITY_CHECK) $(DENSITY_BAD_DIR)/$(1).gds --report $(DENSITY_BAD_DIR)/$(1).txt \
	  --csv $(DENSITY_BAD_DIR)/$(1).csv > $(DENSITY_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	cat $(DENSITY_BAD_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(DENSITY_BAD_DIR)/$(1).log)" = \
	  "density: FAIL (not measured: no $(2) $(3) in $(DENSITY_BAD_DIR)/$(1).gds)" ]; then \
	  echo "missing $(2): rejected"; \
	else echo "density-bad: FAIL (a layout without $(2) was not rejected for it, exit $$status)"; exit 1; fi
endef

density-bad:
	@rm -rf $(DENSITY_BAD_DIR) && mkdir -p $(DENSITY_BAD_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/density_bad/make_gds.py --out $(DENSITY_BAD_DIR)/low.gds \
	  && $(KLAYOUT_PYTHON) tests/cases/density_bad/make_gds.py --out $(DENSITY_BAD_DIR)/no_tm2.gds --without TopMetal2 \
	  && $(KLAYOUT_PYTHON) tests/cases/density_bad/make_gds.py --out $(DENSITY_BAD_DIR)/no_activ.gds --without Activ \
	  || { echo "density-bad: FAIL (cases not generated)"; exit 1; }
	@$(DENSITY_CHECK) $(DENSITY_BAD_DIR)/low.gds --report $(DENSITY_BAD_DIR)/low.txt --csv $(DENSITY_BAD_DIR)/low.csv \
	  > $(DENSITY_BAD_DIR)/low.log 2>&1; status=$$?; cat $(DENSITY_BAD_DIR)/low.log; \
	grep '^outside: ' $(DENSITY_BAD_DIR)/low.txt > $(DENSITY_BAD_DIR)/low.found; \
	printf '%s\n' $(DENSITY_BAD_FINDINGS) > $(DENSITY_BAD_DIR)/low.expected; \
	if [ $$status -eq 0 ] && cmp -s $(DENSITY_BAD_DIR)/low.found $(DENSITY_BAD_DIR)/low.expected \
	  && tail -n 1 $(DENSITY_BAD_DIR)/low.log | grep -qF "$(DENSITY_BAD_VERDICTS)"; then \
	  echo "outside values: reported"; \
	else echo "density-bad: FAIL (the Activ window, the GatPoly figure and the Metal3 window alone were not reported, exit $$status)"; \
	  diff $(DENSITY_BAD_DIR)/low.expected $(DENSITY_BAD_DIR)/low.found; exit 1; fi
	$(call density_missing,no_tm2,TopMetal2,(134/0))
	$(call density_missing,no_activ,Activ,(1/0))
	@echo "density-bad: PASS"
