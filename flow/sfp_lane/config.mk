include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/sfp_lane

# DESIGN
export DESIGN_NAME = sfp_lane
export DESIGN_NICKNAME = sfp_lane
DESIGN_JSON ?= designs/sfp_lane.json
export VERILOG_FILES = $(shell $(COMMON_DIR)/design_files.py $(DESIGN_JSON))
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# FLOORPLAN
export DIE_AREA = 0 0 81.756 163.620
export CORE_AREA = 0.216 0.540 81.540 163.080
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export SCAN_CHAINS = clk 0 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
export FLOW_SDC = $(LEVEL_DIR)/func.sdc
# Flow-only: the sum registers close with this much more setup slack (R8).
export SUM_REGISTERS = u_acc_rmw.row_sum*
export SUM_MARGIN_PS = 200

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
# ROUTING
# Repair at global route aims 10% under the slew limit (lane_10: seven cloned
# gates' inputs up to 9 ps over 0.32 ns at FF after routing).
export SLEW_MARGIN = 10
