PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The flow's area script maps with ABC's delay-oriented map command, which
# keeps the prefix adders that the speed script folds into ripple chains.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_REPEATABLE_BUILD = 1

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export SCAN_EN_FREE = 1
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/vt_share.tcl
export SLVT_SHARE = 0.30
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export SKIP_REPORT_METRICS = 0

# CLOCK TREE
# Timing repair after the tree runs in the POST_CTS hook, with the SDC read
# again once the tree is built, so that port budgets follow the tree.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
# Each level's clock plan, read by the scan stitch and the tree's hooks.
export CLOCK_PLAN = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MEMORY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15

# VIEWS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LAYOUT
export GDS_ALLOW_EMPTY = fake.*
