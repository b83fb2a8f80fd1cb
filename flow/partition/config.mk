# hb_partition layout settings

export PLATFORM = asap7
export DESIGN_NAME = hb_partition
export DESIGN_NICKNAME = hb_partition
HOOKS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON = $(abspath $(HOOKS)../common)

# Netlist and constraints: the build places the synthesized netlist and the
# implementation SDC in the results folder before the first stage
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_SDC)

# Cells: LVT and RVT. SLVT stays out, which keeps the partition far under
# the 28% of cells that the specification allows.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit's list bars every scan flop; repair may size scan flops here
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*
export DONT_USE_CELLS

# Macros: the kit's views of the two SRAMs, with a typical corner only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the core holds the routed cells, taps and macros at 66%, in a
# die shaped so that the top comes to 1.25:1 around an 88 um band (in um, the
# core four rows inside the die)
export DIE_AREA = 0 0 166.752 90.99
export CORE_AREA = 1.08 1.08 165.672 89.91
export FOOTPRINT_TCL = $(HOOKS)pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)floorplan_post.tcl
export REMOVE_ABC_BUFFERS = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macro placement, taps and power grid
export MACRO_PLACEMENT_TCL = $(HOOKS)macros.tcl
export TAPCELL_TCL = $(HOOKS)tapcell.tcl
export PDN_TCL = $(HOOKS)pdn.tcl

# Placement: a first global placement stitches the scan chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)stitch.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(HOOKS)repair.tcl

# Clock tree: the port budgets follow the tree, so the constraints are read
# again after it and timing is repaired in the hook
export PRE_CTS_TCL = $(HOOKS)cts_pre.tcl
export POST_CTS_TCL = $(HOOKS)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing, with a last repair on extracted wires, and the supply vias on the
# memories trimmed before the fill
export POST_DETAIL_ROUTE_TCL = $(abspath $(HOOKS)../../tools/hooks/partition_route_post.tcl)
export PRE_FILLCELL_TCL = $(HOOKS)supply_vias.tcl
export SKIP_REPORT_METRICS = 0
