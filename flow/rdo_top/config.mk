export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdo_top
export DESIGN_NICKNAME = rdo_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/rdo_top
COMMON_DIR := $(PROJECT_DIR)/flow/common
SYNTH_DIR := $(PROJECT_DIR)/build/rdo_top/synth
PARTITION_VIEWS := $(PROJECT_DIR)/build/rdo_partition/views

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/rdo_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rdo_top.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SIGNOFF_MODE ?= func
export FREE_TEST_PINS = 1

# derandomizer banks and the hardened partition, whose timing views are
# written one corner a session
export DERANDOMIZER_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
export PARTITION_MACRO = rdo_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(DERANDOMIZER_MACRO).lef $(PARTITION_VIEWS)/rdo_partition.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(DERANDOMIZER_MACRO).gds $(PARTITION_VIEWS)/rdo_partition.gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(DERANDOMIZER_MACRO)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/rdo_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(DERANDOMIZER_MACRO)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/rdo_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(DERANDOMIZER_MACRO)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/rdo_partition_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# floorplan: the top's own rows fill the south strip (y up to 305 um), the
# partitions stand above it at y = 310 um, and two rows above them hold the
# front-end port buffers. The core takes the partitions in too.
export DIE_AREA = 0 0 4640 1300.5
export CORE_AREA = 4.8 3.78 4635.36 1296.54
export STRIP_TOP = 305.0
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/rc.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PARTITION_X = 30.0
export PARTITION_PITCH = 1150.0
export PARTITION_Y = 310.0
export PARTITIONS = u_partition0 u_partition1 u_partition2 u_partition3
export BANK_SPACING = 40.0
export MACRO_PLACE_HALO = 5.0 4.0
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl

# pins after the macros, since the front-end pins follow the partitions
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_LAYER = Metal2
export CENTRE_PIN_PITCH = 0.96
export PIN_EDGE_MARGIN = 10.0
export SOUTH_GROUP_SPAN = 600.0

# every port gets a buffer: the front-end ports in the band above the
# partitions, the others by the flow; the flags ask for all ports, the
# constrained ones included
export DONT_BUFFER_PORTS = 0
export BUFFER_PORTS_ARGS = -inputs -outputs

# Front-end band: two rows that start at least BAND_GAP above the partitions,
# each port's buffer (or the tie of an unread bit) fixed straight below the
# port and above its partition pin, even bits in the lower row. The buffer
# is the smallest one: the partitions' own front-end hold repair covers the
# top's latency, and a delay cell here counts as hold padding at the top.
export BAND_GAP = 2.0
export BAND_ROWS = 2
export BAND_BUFFER = sg13g2_buf_1
export BAND_TIE = sg13g2_tielo
export BAND_TCL = $(LEVEL_DIR)/band.tcl
export BAND_STACK_GAP = 10.0
export BAND_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# power grid: the strip's mesh by the grid generator, then the straps over
# the partitions and the supply taps
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_partitions.tcl
export MESH_WIDTH = 10.0
export MESH_PITCH = 70.0
export MESH_OFFSET = 26.22
export MESH_STRAPS = 8

# The mesh's straps lie at y = 25 to 280 um, so the partition straps end 7 um
# above the last one. The grid generator also draws a ninth strap at 305 um,
# which joins nothing and is dropped. Partition straps are wider than 5 um and stand 20 um
# apart, more than the 5 um that the kit wants between wide TopMetal2 lines.
export PARTITION_STRAP_WIDTH = 10.0
export PARTITION_STRAP_BOTTOM = 287.0
export SUPPLY_TAPS = 6
export SUPPLY_TAP_SIZE = 20.0 15.0
export SUPPLY_TAP_OFFSET = 40.0
export RAIL_VIA_STRAPS = 2

# scan: the top's chains follow the partitions' 16 on the scan ports, and
# every chain is held to the partition's chain length
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
# the revision bits are kept ahead of the floorplan's own clean-up
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/revision.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_UNSCANNED_LIST = $(SYNTH_DIR)/unscanned.txt
export SCAN_UNSCANNED_CLOCKS = apb_pclk
# the floorplan's setup repair can size a flop up before the swap
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = sg13g2_buf_2
export SCAN_FIRST_BIT = 16
export SCAN_MAX_LENGTH ?= 1000
export SCAN_BAND_HEIGHT = 30.24

# placement: fences over the bank pairs steer global placement alone
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/release_regions.tcl

# spare cells, placed after global placement in the south strip, clear of
# the banks, the channel between the two banks of a pair and the strip's
# top four rows, which hold the diodes, the phase gates and the H-tree's
# leaf buffers; the revision bits' ties and gates beside one another
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_PITCH = 150
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_MERGE_GAP = 50
export SPARE_TOP_Y = 289.0
export SPARE_REVISION_BITS = 8
# release 1.3.1's change goes in beside the fast command decoder and the
# register read data, which the floorplan check wants two clusters near
export SPARE_NEAR = u_fast_command. u_top_regs.bus_rdata
export PARTITION_READ_PINS = lb_rdata*

# clock tree: the tree builder's tree, then the H-tree to the partitions'
# phase gates in place of the built branches that fed them
export HTREE_PORT = clk
export HTREE_PARTITIONS = $(PARTITIONS)
export HTREE_GATES = u_scan_clocks.u_gate_partition0.u_cell u_scan_clocks.u_gate_partition1.u_cell \
	u_scan_clocks.u_gate_partition2.u_cell u_scan_clocks.u_gate_partition3.u_cell
export HTREE_BUFFER = sg13g2_buf_16
# The root's stages set the partitions' registers against the top's own.
# The built tree's latency moves by up to 0.13 ns with small changes
# elsewhere, and the placement estimates read the H-tree's long wires about
# 0.5 ns slower than routing gives them, so the count is set from the routed
# layouts (run record "Redraw at the 66% outline"): one stage leaves the
# partitions' registers 0.17 ns before the top's mean at the slow corner,
# which keeps the front-end hold at the partitions and leaves 1.5% of the
# top's cell area to hold buffers on their read data.
export HTREE_ROOT_STAGES = 1
# Buffers ahead of the top's own tree set its registers later against the
# partitions'. The front-end inputs are timed from the top's mean arrival,
# so at the fast corner the partitions' registers must not be later than
# that mean by more than their own hold repair covers, while at the slow
# corner the top's registers must stay within 0.8 ns of skew of the
# partitions'. The window is narrow and moves between layouts: with the
# layouts of run record "Crossings without fcmd_sync", two stages left the
# front-end inputs 0.024 ns short of hold in flat timing, six gave 0.876
# and five 0.827 ns of skew, and four give +0.054 ns and 0.676 ns.
export HTREE_TOP_STAGES = 4
export HTREE_TREE_CELLS = sg13g2_buf_*


# clock tree and repair
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/htree.tcl
export COMMON_CTS_REPAIR = $(COMMON_DIR)/cts_repair.tcl

# Hold is repaired once, by the ECO on the extracted routed layout, as in
# the partition: the repair after the tree, on placement estimates, padded
# paths that the routed wires already hold. Sign-off read the partitions'
# read data into the event buffer 0.03 ns under the ECO's 0.04 ns at the
# slow corner, so the ECO keeps 0.07 ns.
export HOLD_SLACK_MARGIN = 0.04
export CTS_REPAIR_HOLD = 0

# Repair after global routing read the event buffer's slots 0.36 ns short of
# hold on the partitions' read data, where the extracted layout gives them
# 0.3 ns to spare, and padded 1,400 of them. That repair is left out: the
# ECO after detailed routing repairs slew, capacitance, hold and setup on
# the extracted layout.
export SKIP_INCREMENTAL_REPAIR = 1

# Sign-off's extraction read two bank data inputs, fed from both ends of
# the strip, 0.3 to 0.9 ns over the slow corner's slew limit that the flow
# saw as met, so repair keeps a margin below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.07

# diodes at the partitions' inputs before global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/diodes.tcl
export PARTITION_DIODE = sg13g2_antennanp

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
