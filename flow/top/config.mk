# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the top level
# -----------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/top
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common
export PROJECT_ROOT

# =============================================================================
# Design
# =============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = svd_top
export DESIGN_NICKNAME = svd_top

# The node's RTL stays in the list; its Liberty view makes it a black box
TOP_DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
TOP_VERILOG     ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(TOP_DESIGN_JSON)))
export VERILOG_FILES      = $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND = slang

# The flow's own copy of the SDC is gone by the clock tree stage
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_SDC = $(TOP_FLOW)/flow.sdc

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Views of the hardened node, one corner a file. The RAM views make the
# node's SRAM wrappers elaborate as black boxes too.
NODE_VARIANT ?= base
NODE_VIEWS   ?= $(WORK_HOME)/results/asap7/svd_node/$(NODE_VARIANT)
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(NODE_VIEWS)/svd_node.lef
export ADDITIONAL_LIBS = $(RAM_LIBS)

# The top passes LANES to the node, which its Liberty view cannot take, so
# synthesis keeps the node's RTL interface as a black box
export SYNTH_BLACKBOXES       = svd_node
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/canonicalize.tcl

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(NODE_VIEWS)/svd_node_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(NODE_VIEWS)/svd_node_fast.lib

export GDS_ALLOW_EMPTY = fake.*
# The node's layout comes from its ECO run
NODE_GDS              ?= $(WORK_HOME)/results/asap7/svd_node/$(NODE_VARIANT)_eco/6_final.gds
export ADDITIONAL_GDS  = $(NODE_GDS)

# =============================================================================
# Synthesis
# =============================================================================
# DONT_USE_CELLS is given on make's command line, since the platform
# overwrites it: it adds DFFHQx4, which has no scan twin.
export ABC_CLOCK_PERIOD_IN_PS  = 889
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# The reciprocal square root table (128 x 33, 4,224 bits) is a constant array
export SYNTH_MEMORY_MAX_BITS   = 8192

# =============================================================================
# Floorplan
# =============================================================================
# Outline derived in the floorplan document: eight nodes at a pitch of
# 75.216 um from x 10.08, the top's strip east of them
export DIE_AREA  = 0 0 671.000 327.000
export CORE_AREA = 1.080 1.080 669.920 325.920

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export FOOTPRINT_TCL        = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/post_floorplan.tcl
export SCAN_CHAINS          = clk {16 17 18} hclk {19}
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================
# At a density of 0.60 the top's cells packed into a block of 50 to 62%
# local utilization, where the detailed router left nine tenths of its
# markers (run top-route-2, in the wider column of the first pass). In the
# strip east of node 7, 0.35 spread them over its whole height, and the
# reciprocal square root's paths read -131 ps after the tree and -299 ps on
# global routes. At 0.50 they take about two thirds of the strip.
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# =============================================================================
# Clock tree and repair
# =============================================================================
# The trunk to the nodes is built by script, and the builder adds only the
# trees below its taps in the top's column
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 8

# Global routing reads the orthonormalizer's accumulator 35 to 45 ps slower
# than the placement estimate after the tree, so repair at both stages aims
# above zero
export SETUP_SLACK_MARGIN     = 20
export TNS_END_PERCENT        = 100

# A run whose setup repair stalls after the tree still reaches routing,
# with the miss listed
export CTS_SETUP_MAX_ITERATIONS = 400

# =============================================================================
# Routing and abstract
# =============================================================================
export SKIP_REPORT_METRICS  = 0
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_rc.tcl

# A pass of detailed routing with a few markers left takes about 5 minutes
# on one thread at the top; a run that has not converged after 12 passes
# ends, and its markers go to sign-off
export DETAILED_ROUTE_END_ITERATION = 12
