PICTURE_DIR := $(BUILD_ROOT)/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_STEP ?= 6_final
PICTURE_RUN ?=
PICTURE_PART_LEF ?= $(PART_VIEWS)/$(PART).lef
PICTURE_TOP_LEFS = $(filter-out $(PART_VIEWS)/$(PART).lef,$(TOP_LEFS)) $(PICTURE_PART_LEF)
PICTURE_PART_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS_$(PART)),$(PLATFORM_DIR)/lef/$(m).lef)

# Regions in um as "X0 Y0 X1 Y1". Left empty, the strip runs from the south
# edge to the partitions and the band from the partitions to the north edge.
SOUTH_STRIP_AREA ?=
NORTH_BAND_AREA ?=

# The layouts are read as they are and never rebuilt from here, so the
# DEF files are not prerequisites.
PICTURE = $(PICTURE_PYTHON) $(CURDIR)/scripts/placement_picture.py --run "$(PICTURE_RUN)"
PICTURE_TOP = $(PICTURE) --def $(TOP_BUILD)/$(PICTURE_STEP).def $(foreach lef,$(PICTURE_TOP_LEFS),--lef $(lef)) \
	--partition $(PART)
PICTURE_FILES := top-placement-units partition-placement-units top-south-strip top-north-band

SOUTH_STRIP_CAPTION = Cut into %(segments)d segments of %(span)s um, stacked west to east at %(scale)s um \
	a pixel, so that the banks, the slot bits (a colour for each event slot) and the H-tree buffers \
	(ringed) stay apart.
NORTH_BAND_CAPTION = Cut into %(segments)d segments of %(span)s um, stacked west to east at %(scale)s um \
	a pixel, so that single buffers of the band, one for each front-end bit, and the ports above them \
	stay apart.

.PHONY: pictures pictures-runs $(foreach p,$(PICTURE_FILES),picture-$(p))
pictures: $(foreach p,$(PICTURE_FILES),picture-$(p))

picture-top-placement-units:
	$(PICTURE_TOP) units --split u_event_packer --out $(PICTURE_DIR)/top-placement-units.png

picture-partition-placement-units:
	$(PICTURE) units --def $(PART_BUILD)/$(PICTURE_STEP).def $(foreach lef,$(PICTURE_PART_LEFS),--lef $(lef)) \
	  --split 'g_column\[\d+\]' --width 1400 --out $(PICTURE_DIR)/partition-placement-units.png

picture-top-south-strip:
	$(PICTURE_TOP) region --region south $(if $(strip $(SOUTH_STRIP_AREA)),--area $(SOUTH_STRIP_AREA)) \
	  --split u_event_buffer --segments 3 --margin 6 --title "south strip" \
	  --caption "$(SOUTH_STRIP_CAPTION)" \
	  --out $(PICTURE_DIR)/top-south-strip.png

picture-top-north-band:
	$(PICTURE_TOP) region --region north $(if $(strip $(NORTH_BAND_AREA)),--area $(NORTH_BAND_AREA)) \
	  --split u_event_packer --segments 8 --title "north band" \
	  --caption "$(NORTH_BAND_CAPTION)" \
	  --out $(PICTURE_DIR)/top-north-band.png

# The copies in runs/ are committed, so they are cut to 64 colours.
pictures-runs: pictures
	@for name in $(PICTURE_FILES); do \
	  convert $(PICTURE_DIR)/$$name.png -colors 64 PNG8:runs/$$name.png || exit 1; \
	  echo "runs/$$name.png: $$(stat -c %s runs/$$name.png) bytes"; \
	done
