# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the node partition
# -----------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
NODE_FLOW    := $(PROJECT_ROOT)/flow/node
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common
export PROJECT_ROOT

# =============================================================================
# Design
# =============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = svd_node
export DESIGN_NICKNAME = svd_node

# The file list is the integrator's design description
NODE_DESIGN_JSON ?= $(PROJECT_ROOT)/designs/svd_node.json
NODE_VERILOG     ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(NODE_DESIGN_JSON)))
export VERILOG_FILES      = $(NODE_VERILOG)
export SYNTH_HDL_FRONTEND = slang

# The flow's own copy of the SDC is gone by the clock tree stage
export SDC_FILE = $(NODE_FLOW)/flow.sdc
export FLOW_SDC = $(NODE_FLOW)/flow.sdc

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(RAM_LEFS)
export ADDITIONAL_LIBS = $(RAM_LIBS)

# The RAM views are typical only, so both corners read the same file
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Synthesis
# =============================================================================
# DONT_USE_CELLS is given on make's command line, since the platform
# overwrites it: it adds DFFHQx4, which has no scan twin.
export ABC_CLOCK_PERIOD_IN_PS  = 889
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc -booth
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# =============================================================================
# Floorplan
# =============================================================================
# Outline derived in the floorplan document: core 1167 sites by 1144 rows
export DIE_AREA  = 0 0 65.178 311.040
export CORE_AREA = 1.080 1.080 64.098 309.960

export MACRO_PLACEMENT_TCL = $(NODE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(NODE_FLOW)/writeback_region.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export FOOTPRINT_TCL       = $(NODE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_insert.tcl
export SCAN_CHAINS         = clk {0 1}
export PDN_TCL             = $(NODE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_TCL         = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply_connect.tcl

# =============================================================================
# Clock tree and repair
# =============================================================================
# The node's own tree (clock_tree.tcl) is built before the tree step. The
# builder then finds every clock net already buffered by a cell of its list
# and adds nothing, so the list names the cells of that tree.
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(NODE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# =============================================================================
# Routing and abstract
# =============================================================================
export SKIP_REPORT_METRICS = 0
