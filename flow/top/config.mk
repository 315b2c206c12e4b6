# Engine top layout settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common
include $(COMMON_FLOW)/kit.mk

# Design
export DESIGN_NAME = rse_top
export DESIGN_NICKNAME = rse_top
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/top/flow
export SDC_FILE = $(PROJECT_ROOT)/constraints/rse_top_func.sdc

# Libraries
# The tile views come from the tile flow. Timing is closed at the slow corner
# and hold is also checked at the fast one, so both are loaded.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/abstract
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(KIT_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(KIT_LIB_DIR)/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rse_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rse_tile_SS.lib $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rse_tile_SS.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rse_tile_FF.lib $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl
export TOOL_SETTINGS = $(PROJECT_ROOT)/tools/layout_settings.tcl

# Cells
# The platform sets its own list after this file, which the override keeps out.
override export DONT_USE_CELLS = $(KIT_DONT_USE)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Give the automatic macro placer no halo
# The floorplan places every macro and its own keep-outs. In the 51 um band
# the placer's default halo of 10 um became soft blockages around every SRAM
# and tile, which took 20 um of the band and every bank channel.
export MACRO_PLACE_HALO = 0 0

# Least height of the logic band, from the SRAM row's top and halo to the
# array's bottom less its halo, as the outline script measures it. The band
# count of the release 1.2 top sets it: its busiest vertical cut carried
# 2,087 routed nets in the band, which has 42.29 planned horizontal tracks
# per um on M2, M4 and M6, so 65.8 um of band leave that cut at 75% of its
# planned tracks, a margin of 25%. The trial routes of lower bands ran over
# at that cut (51.26 um, at 96%) or kept too little setup margin (62.06 um,
# at 80%). The outline script and the floorplan check both read it.
export BAND_MIN = 65.8

# Taps and power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_supply.tcl

# Array size and scan plan
include $(TOP_FLOW)/array.mk
export TILES := $(TOP_TILES)

# Scan
# A chain must not end on a synchronizer's first stage. Every scan port has
# one register beside its pin, which joins no chain, and each of the top's
# chains runs between the two registers of its number.
export SCAN_CHAINS := $(TOP_SCAN_CHAINS)
export SCAN_AVOID_LAST = *reset_sync.stage1_n*
export SCAN_EXCLUDE = *scan_port_*
export SCAN_HEAD = g_scan_chain[%d].scan_port_in_q*
export SCAN_TAIL = g_scan_chain[%d].scan_port_out_q*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# Placement
# At 0.55 the sequencer packed to 60% beside the bus region, and the tree's
# hold buffers then filled it to 65%, where the route ran over after the tree.
# The smaller tiles of release 1.1 shorten the band by a fifth, and at 0.50
# the trial route ran 10 gcell edges over beside the sequencer, against 3 at
# 0.45 and 10 again at 0.40, where the logic spread under the tile row.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(COMMON_FLOW)/resize_finish.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree
# The tree builder roots each clock's tree in the band and balances the top's
# flops against the tiles' flops, counting the tiles' own latency. The SRAMs
# leave the builder and join their banks' leaves after it. Both clocks are
# then lengthened at their pins to the chip spine's latency, and axi_clk to
# the measured clk arrival. SLVT buffers keep the tree's own latency under
# that aim. The skew bound of 40 ps leaves the tiles' own spread of about
# 60 ps within the hierarchy's 120 ps. Leaf clusters span at most 30 um,
# because a cluster along a bank channel's 84 um gave 119 ps of slew.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 45
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/rse_top_func.sdc
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/rse_top_shift.sdc

# Global route
# The stock repair_design after global routing is skipped, and the hook
# repairs timing alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# GDS
# The tile's own GDS is merged in. The kit's SRAM has an abstract only, so
# its cell is left empty.
export ADDITIONAL_GDS = $(TILE_VIEWS)/rse_tile.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# Repair margins
# Setup repair keeps every buffer, because it took out the input buffers of
# force_out_ready and two bits of s_axi_wdata, which sign-off wants at every
# port that switches. Setup keeps 10 ps for the routed wires. Hold keeps
# 12 ps for the step from estimated to extracted wires, because the input
# port registers, which are clocked after the mean, missed hold by 1.6 ps
# after extraction with 5, and by 0.2 ps at sign-off with 10. With 15 the
# hold buffers grew from 9,000 to 17,000.
export SKIP_BUFFER_REMOVAL = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

include $(PROJECT_ROOT)/tools/tree.mk
export CTS_ARGS += -sink_clustering_max_diameter 30
