# Pair tile layout settings

export TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common
include $(COMMON_FLOW)/kit.mk

# Design
export DESIGN_NAME = rse_tile
export DESIGN_NICKNAME = rse_tile
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/tile/flow
export SDC_FILE = $(PROJECT_ROOT)/constraints/rse_tile_func.sdc

# Libraries
# LVT is the main flavor and SLVT serves the late paths. Setup is closed at
# the slow corner and hold at the fast one, so both sets of views are loaded.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS)

# Cells
# The platform sets its own list after this file, which the override keeps out.
override export DONT_USE_CELLS = $(KIT_DONT_USE)

# Floorplan
# The outline comes from the gated pipeline's netlist: 8,305 um2 of cells
# and 12,596 flops, which the scan swap makes 9,213 um2. At 68% utilization
# that is a core of 13,547 um2. Its proportion comes from the top's logic
# band: a core of 1,820 sites by 511 rows (98.28 x 137.97 um) narrows the
# array so that the 3:2 outline leaves a band of 65.84 um, just above the
# band's minimum in the top's settings.
export DIE_AREA = 0 0 100.44 140.13
export CORE_AREA = 1.08 1.08 99.36 139.05
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export HOME_RF_INSTANCE = u_home_rf

# Taps and power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# Eight chains on the tile's scan ports. The plan bounds a chain at about
# 2,000 flops, which the check reads as at most 2,100.
export SCAN_CHAINS = clk 0 8
export SCAN_MAX_LENGTH = 2100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M4

# Placement
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(COMMON_FLOW)/resize_finish.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

# Setup repair and threshold voltage share
# Repair reaches for SLVT freely. The share is brought back to 30% after
# placement, below the 32% cap, so that the clock tree and hold buffers fit.
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/detail_place.tcl
export SLVT_SHARE_TARGET = 30
export SLVT_SWAP_MARGIN = 20

# Clock tree
# One tree from the clk pin over every flop and the 88 clock gates, in SLVT
# buffers. The skew bound of 30 ps keeps the tile's share of the hierarchy's
# 120 ps. The leaves aim at 45 ps of slew at SS, which leaves room under the
# constraints' 60 ps on clock pins for the routed wires.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 45
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_repair.tcl
export TILE_FUNC_SDC = $(PROJECT_ROOT)/constraints/rse_tile_func.sdc
export TILE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/rse_tile_shift.sdc

# Repair margins
# Setup keeps 10 ps for the routed wires. Hold keeps 5 ps for the step from
# estimated to extracted wires. On the scan chains one flop's output drives
# the next one's scan input directly, so a link between two clock leaves
# takes a hold buffer. Ordered by leaf, the chains took 1,360 hold buffers
# at the clock tree step, against 6,188 in the stitched order.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

include $(PROJECT_ROOT)/tools/tree.mk
