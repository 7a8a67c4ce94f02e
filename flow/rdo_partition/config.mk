export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdo_partition
export DESIGN_NICKNAME = rdo_partition

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/rdo_partition
COMMON_DIR := $(PROJECT_DIR)/flow/common
SYNTH_DIR := $(PROJECT_DIR)/build/rdo_partition/synth

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/rdo_partition.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rdo_partition.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SIGNOFF_MODE ?= func
export FREE_TEST_PINS = 1

# latency buffers, one a column
export LATENCY_BUFFER_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LATENCY_BUFFER_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(LATENCY_BUFFER_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(LATENCY_BUFFER_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(LATENCY_BUFFER_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(LATENCY_BUFFER_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# floorplan
export DIE_AREA = 0 0 1130 976
export CORE_AREA = 4.8 3.78 1125.12 971.46
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/rc.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PIN_LAYER = Metal2
export FE_PIN_PITCH = 1.92
export PIN_EDGE_MARGIN = 10.0

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_STACK_BOTTOM = 102.06
export MACRO_CHANNEL = 50.0
export MACRO_PAIR_GAP = 7.56
export MACRO_PLACE_HALO = 5.0 4.0
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# scan: plain flops swapped after the floorplan, stitched after placement
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_UNSCANNED_LIST = $(SYNTH_DIR)/unscanned.txt
# the floorplan's setup repair can size a flop up before the swap
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = sg13g2_buf_2
export SCAN_CHAINS = 4
export SCAN_FIRST_BIT = 0
export SCAN_MAX_LENGTH = 1000
export SCAN_BAND_HEIGHT = 30.24

# placement
export PLACE_DENSITY = 0.70

# spare cells, placed after global placement in the lanes and the side
# columns; the stack, its channels and the pin band below it hold none
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_PITCH = 150
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_MERGE_GAP = 110
export SPARE_BAR_SOUTH = 1

# clock tree; timing is repaired after it with the constraints read again
# The tree builder spends skew on timing unless it is bounded; the bound
# leaves the rest of the 0.8 ns budget to the top's trunk. The flags are
# repeated because CTS_ARGS replaces the flow's own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl

# Nearly every hold repair is on a front-end input, whose budget is 0 ns at
# the top's mean arrival. Hold is repaired once, by the ECO on the extracted
# routed layout: repairs after the tree and at global route work on
# placement estimates that read the routed wires short, and padded far more
# cells than the routed layout needs (run record "Spare cells: first
# layouts").
# The repair on the extracted layout keeps 0.04 ns of hold, which sign-off
# and flat timing at the front end check again.
export HOLD_SLACK_MARGIN = 0.05
export CTS_REPAIR_HOLD = 0
export SKIP_INCREMENTAL_REPAIR = 1

# Repair keeps a margin below the slew and capacitance limits. The scripted
# ECO after detailed routing repairs setup to a margin that covers sign-off's
# 1.12 times the extracted capacitance at the slow corner: the register
# read mux's nets that cross the stack read 0.45 ns slower there.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ECO_SETUP_MARGIN = 0.5
export ECO_HOLD_MARGIN = 0.04

# routing; fill cells alone, since decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
