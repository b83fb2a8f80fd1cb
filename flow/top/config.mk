# Columbine-HB top

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export FLOW_COMMON     = $(PROJECT_DIR)/flow/common
export DESIGN_NAME     = columbine_hb
export DESIGN_NICKNAME = columbine_hb
export PLATFORM        = asap7

# Netlist and constraints: the build places the synthesized netlist and the
# implementation SDC in the results folder before the first stage
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export TOP_SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/columbine_hb_flow.sdc
export SDC_FILE = $(TOP_SDC_FILE)

# Cells: LVT where timing needs it, RVT for the rest; repair may size scan
# flops, never swap in plain ones
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*
export DONT_USE_CELLS

# Hardened partition and attribute memories
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/hb_partition/abstract
PARTITION_LEF  = $(PARTITION_VIEWS)/hb_partition.lef
PARTITION_GDS  = $(PROJECT_DIR)/build/hb_partition/final/hb_partition.gds
PARTITION_SLOW = $(PARTITION_VIEWS)/hb_partition_slow.lib
PARTITION_FAST = $(PARTITION_VIEWS)/hb_partition_fast.lib
ATTR_LEF       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
ATTR_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(ATTR_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(ATTR_LIB) $(PARTITION_SLOW)
export ADDITIONAL_GDS  = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY = fake.*

# Timing corners, slow for setup and fast for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ATTR_LIB) $(PARTITION_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ATTR_LIB) $(PARTITION_FAST)

# Floorplan. The band is 88 um tall, not the 54 that the export pins need.
# The die came out 308 um wide, not 340, and 1,200 to 2,000 nets run along
# the band at every point. Beside a memory only the strips above and below it
# and M6 are left: at 68 um they held 1,065 tracks against up to 1,736 nets.
# Global routing overflowed by 275,000 tracks at 54 um and still by 3,600 at
# 80 um, most of them beside the memories.
export TOP_BAND_HEIGHT   = 88
export TOP_CHANNEL_WIDTH = 4
export TOP_HUB_COLUMN    = 6
export TOP_HUB_PATTERN   = u_hub*
export TOP_SCALE_REACH   = 70
export TOP_MEMORY_CHANNEL = 30
export TOP_PORT_GAP      = 1.0
export TOP_PORT_STRIP    = 2.4
export TOP_EXPORT_GAP    = 8
export TOP_EXPORT_STRIP  = 10
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Routing layers: M8 and M9 carry supply only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: 32 chains, through the partitions' six segments each
export TOP_SCAN_CHAINS = 32
export TOP_PARTITION_SEGMENTS = 6
export TOP_PARTITION_NETLIST ?= $(PROJECT_DIR)/build/hb_partition/final/hb_partition.v
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS           = $(TOP_CTS_ARGS)
export TOP_PORT_LATE      = 10
export POST_CTS_TCL       = $(TOP_FLOW_DIR)/cts.tcl
export TOP_FLOW_DIR
export HOLD_SLACK_MARGIN  = 0
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
export SKIP_REPORT_METRICS = 1

# Routing, with a last repair on extracted wires
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/tools/hooks/top_grt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/top_route_post.tcl
export PRE_FILLCELL_TCL      = $(TOP_FLOW_DIR)/supply_vias.tcl
