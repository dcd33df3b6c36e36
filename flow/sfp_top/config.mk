include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/sfp_top
LANE_DIR := $(PROJECT_DIR)/build/sfp_lane

# DESIGN
export DESIGN_NAME = sfp_top
export DESIGN_NICKNAME = sfp_top
DESIGN_JSON ?= designs/sfp_top.json
export VERILOG_FILES = $(shell $(COMMON_DIR)/design_files.py $(DESIGN_JSON) sfp_lane)
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_DIR)/sfp_lane.lef
# The lane is a hard macro here, read from its own views.
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(LANE_DIR)/sfp_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_DIR)/sfp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_DIR)/sfp_lane_fast.lib

# FLOORPLAN
export DIE_AREA = 0 0 370.224 264.330
export CORE_AREA = 0 0.540 370.224 263.790
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export SCAN_CHAINS = clk 16 7 pclk 23 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
# West and east pins stay on M4, clear of the M6 supply straps that reach
# the die edge (top_11: shorts of M6 pins on the straps).
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
# Repair aims 20% under the slew limit, because the extracted wires across
# the band read slower than repair at global route estimated them (top_11:
# 164 pins over 0.32 ns at SS after routing, worst 0.517 ns).
export SLEW_MARGIN = 20
# Port buffers and repeaters of the wires over the lanes start above a lane
# and need up to 45 um sideways and 170 um down to reach a legal row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 700}

# CLOCK TREE
export FLOW_SDC = $(LEVEL_DIR)/func.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# LAYOUT
# The lanes' layout comes from the routed lane.
export ADDITIONAL_GDS = $(LANE_DIR)/results/6_final.gds

# CHECKS
export ASYNC_INPUTS = rst_n presetn
