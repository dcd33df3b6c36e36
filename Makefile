FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# The top's route repair and ECO route every net again; their detailed
# router runs on more threads than the other stages.
ROUTE_REPAIR_CORES ?= 12
export TMPDIR = /tmp
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform's list is replaced on the command line, because the platform
# overwrites a list set in the design's own configuration. DFFHQx4 has no scan
# twin, so flops are mapped to DFFHQN cells that the scan swap can replace.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)'

# The flow's checks fail on a constraint that matches nothing, an
# unconstrained endpoint, an illegal placement or macro, or a supply pin off
# the grid, in both modes.
checks = CHECK_STAGE=$(2) CHECK_MODE=func $(call orfs,$(1)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=checks_func && \
  CHECK_STAGE=$(2) CHECK_MODE=shift $(call orfs,$(1)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=checks_shift

hard_sfp_top = sfp_lane
design_files = $(shell flow/common/design_files.py designs/$(1).json $(hard_$(1)) 2>/dev/null)

.PHONY: all sum-paths-lane synth-lane floorplan-lane place-lane abstract-lane early-lane early-top ci \
  synth-top floorplan-top place-top checks ci FORCE cts-lane route-lane final-lane cts-top route-top \
  final-top repair-top eco-lane-views eco-top handoff eco-flat-timing eco-targets-lane eco-targets-top eco-scan-shift \
  eco-scan-shift-lane eco-scan-shift-top eco-sum-paths reset-x trial-saturate flat-timing scan-shift scan-shift-lane scan-shift-top \
  signoff release-steps step-lane step-top step-eco-lane step-eco-top step-eco-top-ended \
  sum-paths-lane-final power-sources lane-views eco-sources ir-spread eco-ir-spread eco-lane
all: place-lane place-top

# STAGE KEYS
# A key changes only with the content of the stage's own inputs, and each
# stage also waits for the one before it. The top's synthesis reads the lane
# as a black box, but its database keeps the lane's LEF master through every
# later stage, so the lane's views count from synthesis on.
synth_inputs = designs/$(1).json $(call design_files,$(1)) \
  flow/common.mk@SYNTHESIS flow/$(1)/config.mk@DESIGN \
  flow/common/clk_gate_icg.v flow/common/design_files.py '$(DONT_USE)'
floorplan_inputs = flow/common.mk@CORNERS flow/common.mk@FLOORPLAN flow/$(1)/config.mk@FLOORPLAN \
  flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/func.sdc
place_inputs = flow/common.mk@PLACEMENT flow/$(1)/config.mk@PLACEMENT \
  flow/$(1)/pins.tcl flow/common/scan_stitch.tcl flow/common/vt_share.tcl \
  flow/common/supply_connect.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/place.tcl)
cts_inputs = flow/common.mk@CLOCK\ TREE flow/$(1)/config.mk@CLOCK\ TREE \
  flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/$(1)/func.sdc flow/$(1)/clock.tcl
route_inputs = flow/common.mk@ROUTING flow/$(1)/config.mk@ROUTING $(wildcard flow/$(1)/global_route.tcl)
final_inputs = flow/common.mk@LAYOUT flow/$(1)/config.mk@LAYOUT

define level_rules
build/$(1)/synth.key: FORCE | $(3)
	@flow/common/stage_key.sh $$@ $(call synth_inputs,$(1)) $(2)
build/$(1)/floorplan.key: FORCE | $(3)
	@flow/common/stage_key.sh $$@ $(call floorplan_inputs,$(1)) $(2)
build/$(1)/place.key: FORCE
	@flow/common/stage_key.sh $$@ $(call place_inputs,$(1))
build/$(1)/cts.key: FORCE
	@flow/common/stage_key.sh $$@ $(call cts_inputs,$(1))
build/$(1)/route.key: FORCE
	@flow/common/stage_key.sh $$@ $(call route_inputs,$(1))
build/$(1)/final.key: FORCE
	@flow/common/stage_key.sh $$@ $(call final_inputs,$(1))

build/$(1)/synth.done: build/$(1)/synth.key
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cd build/$(1) && openroad -no_splash -exit $(CURDIR)/flow/common/report_synth.tcl \
	  2>&1 | tee logs/synth_report.log
	touch $$@

build/$(1)/floorplan.done: build/$(1)/floorplan.key build/$(1)/synth.done
	$(call orfs,$(1)) do-floorplan
	touch $$@

build/$(1)/place.done: build/$(1)/place.key build/$(1)/floorplan.done
	$(call orfs,$(1)) do-place
	touch $$@

build/$(1)/cts.done: build/$(1)/cts.key build/$(1)/place.done
	$(call orfs,$(1)) do-cts
	touch $$@

build/$(1)/route.done: build/$(1)/route.key build/$(1)/cts.done
	$(call orfs,$(1)) do-route
	touch $$@

build/$(1)/final.done: build/$(1)/final.key build/$(1)/route.done
	$(call orfs,$(1)) do-finish do-gds
	touch $$@

build/$(1)/checks.done: build/$(1)/place.done flow/common/flow_checks.tcl \
  flow/$(1)/func.sdc flow/$(1)/shift.sdc
	$(call checks,$(1),3_place)
	touch $$@
endef

lane_views = build/sfp_lane/sfp_lane.lef build/sfp_lane/sfp_lane_slow.lib build/sfp_lane/sfp_lane_fast.lib \
  build/sfp_lane/sfp_lane_typical.lib

$(eval $(call level_rules,sfp_lane,,))
$(eval $(call level_rules,sfp_top,$(lane_views),lane-views))

# The top only reads the lane's views, and never rebuilds the lane itself.
lane-views:
	@for view in $(lane_views); do \
	  test -f $$view || { echo "$$view is missing: run make abstract-lane"; exit 1; }; \
	done

# LEVELS
synth-lane: build/sfp_lane/synth.done
floorplan-lane: build/sfp_lane/floorplan.done
place-lane: build/sfp_lane/checks.done
synth-top: build/sfp_top/synth.done
floorplan-top: build/sfp_top/floorplan.done
place-top: build/sfp_top/checks.done
cts-lane: build/sfp_lane/cts.done
route-lane: build/sfp_lane/route.done
final-lane: build/sfp_lane/final.done
cts-top: build/sfp_top/cts.done
route-top: build/sfp_top/route.done
final-top: build/sfp_top/final.done

# LANE VIEWS FOR THE TOP
# One session a corner. The hand-off views come from the routed lane; CI
# builds the top against views of the placed lane, which are estimates.
LANE_VIEW_STAGE ?= 6_final
lane_view_done = $(if $(filter 3_place,$(LANE_VIEW_STAGE)),checks.done,final.done)
abstract-lane: build/sfp_lane/abstract.done
build/sfp_lane/abstract.key: FORCE
	@flow/common/stage_key.sh $@ flow/common/abstract.tcl 'stage $(LANE_VIEW_STAGE)'
build/sfp_lane/abstract.done: build/sfp_lane/abstract.key build/sfp_lane/$(lane_view_done)
	for corner in slow fast typical; do \
	  $(call orfs,sfp_lane) run CORNERS=$$corner ABSTRACT_STAGE=$(LANE_VIEW_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	touch $@

FORCE:

# TOP ROUTE REPAIR
# Setup, slew and failing hold after detailed routing, repaired on the routed
# top as a stage of its own. Sign-off and the checks after it read its
# results.
top_repair = $(CURDIR)/build/sfp_top/repair
repair-top: build/sfp_top/repair.done
# The last setup misses are then taken by threshold-voltage swaps on the
# routed database (vt_swap.tcl), and the nets of pins over the slew limit
# are routed again with every other net held (route_slew.tcl), before the
# GDS is written.
top_repair_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sfp_top/config.mk \
  WORK_HOME=$(top_repair) RESULTS_DIR=$(top_repair)/results LOG_DIR=$(top_repair)/logs \
  REPORTS_DIR=$(top_repair)/reports OBJECTS_DIR=$(top_repair)/objects \
  NUM_CORES=$(ROUTE_REPAIR_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
route_repair_scripts = flow/sfp_top/route_repair.tcl flow/sfp_top/route_common.tcl \
  flow/sfp_top/route_finish.tcl flow/sfp_top/route_mend.tcl flow/sfp_top/vt_swap.tcl \
  flow/sfp_top/route_slew.tcl
# A router that ends with violations leaves 6_route_failed.odb, which
# route_mend.tcl routes again in a session of its own. A mend that stops on
# a pin without an access point (DRT-1231) runs again, at most three times,
# with that pin's net cleared too.
route_mend = { test -f $(2)/results/6_route_failed.odb && \
  for attempt in 1 2 3; do \
    $(1) run REPAIR_OUTPUT_DIR=$(2)/results REPAIR_SDC=$(3) \
      RUN_SCRIPT=$(CURDIR)/flow/sfp_top/route_mend.tcl RUN_LOG_NAME_STEM=mend_$$attempt && exit 0; \
    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2)/logs/mend_$$attempt.log); \
    test -n "$$pins" || break; \
    echo "$$pins" >> $(2)/results/mend_pins.txt; \
  done; false; }
build/sfp_top/repair.done: build/sfp_top/final.done $(route_repair_scripts) \
  flow/sfp_top/func.sdc flow/sfp_top/global_route.tcl flow/sfp_top/clock.tcl
	rm -rf $(top_repair)
	mkdir -p $(top_repair)
	$(top_repair_orfs) run REPAIR_INPUT_DIR=$(CURDIR)/build/sfp_top/results \
	  REPAIR_SDC=$(CURDIR)/flow/sfp_top/func.sdc REPAIR_OUTPUT_DIR=$(top_repair)/results \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/route_repair.tcl RUN_LOG_NAME_STEM=repair || \
	  $(call route_mend,$(top_repair_orfs),$(top_repair),$(CURDIR)/flow/sfp_top/func.sdc)
	$(top_repair_orfs) run REPAIR_SDC=$(CURDIR)/flow/sfp_top/func.sdc REPAIR_OUTPUT_DIR=$(top_repair)/results \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap
	$(top_repair_orfs) run REPAIR_SDC=$(CURDIR)/flow/sfp_top/func.sdc REPAIR_OUTPUT_DIR=$(top_repair)/results \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/route_slew.tcl RUN_LOG_NAME_STEM=slew
	$(top_repair_orfs) do-gds
	touch $@

# TARGETS CHECK
targets-%: build/%/checks.done flow/check_targets.tcl
	$(call orfs,$*) run CHECK_STAGE=3_place \
	  RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl RUN_LOG_NAME_STEM=targets

final-targets-sfp_top: build/sfp_top/repair.done flow/check_targets.tcl
	$(call orfs,sfp_top) run CHECK_STAGE=6_final RESULTS_DIR=$(top_repair)/results \
	  RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl RUN_LOG_NAME_STEM=targets_final

final-targets-%: build/%/final.done flow/check_targets.tcl
	$(call orfs,$*) run CHECK_STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl RUN_LOG_NAME_STEM=targets_final

# TOP POWER SOURCES
# Prints the feed points that signoff/sfp_top.toml lists under [power].
power-sources: build/sfp_top/floorplan.done flow/common/power_sources.tcl
	@$(call orfs,sfp_top) run RUN_SCRIPT=$(CURDIR)/flow/common/power_sources.tcl \
	  RUN_LOG_NAME_STEM=power_sources | sed -n '/^sources/,/^\]/p'

# FOUR-STATE RESET CHECK
reset-x:
	tb/reset_x.sh

# SUM-REGISTER MARGIN
# Every path into the lane's sum registers must keep 200 ps of setup slack for
# the saturating-sum change. Not in CI while the margin is open.
sum-paths-lane: build/sfp_lane/checks.done flow/common/sum_paths.tcl
	$(call orfs,sfp_lane) run SUM_STAGE=3_place SUM_MARGIN_PS=200 \
	  SUM_SDC=$(CURDIR)/flow/sfp_lane/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/sum_paths.tcl RUN_LOG_NAME_STEM=sum_paths

sum-paths-lane-final: build/sfp_lane/final.done flow/common/sum_paths.tcl
	$(call orfs,sfp_lane) run SUM_STAGE=6_final SUM_MARGIN_PS=200 \
	  SUM_SDC=$(CURDIR)/flow/sfp_lane/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/sum_paths.tcl RUN_LOG_NAME_STEM=sum_paths_final

# TOP IR DROP WITH THE LANE LOAD IN PLACE
# The top's sign-off analysis puts each lane's power on one row across the
# lane's middle. This reruns the top's static analysis with each lane's power
# where the lane's own power table puts it. Needs a sign-off run of both
# levels.
ir_spread_dir = build/ir_spread
IR_LEVEL_TOP ?= build/signoff/sfp_top
IR_LEVEL_LANE ?= build/signoff/sfp_lane
ir-spread: IR_TOP_ODB = build/sfp_top/repair/results/6_final.odb
ir-spread: IR_LANE_DB = build/sfp_lane/results/6_final.odb
ir-spread: IR_CONFIG = sfp_top
eco-ir-spread: ir_spread_dir = build/ir_spread_eco
eco-ir-spread: IR_TOP_ODB = $(eco)/sfp_top/results/6_final.odb
eco-ir-spread: IR_LANE_DB = $(eco)/sfp_lane/results/6_final.odb
eco-ir-spread: IR_LEVEL_TOP = build/signoff/sfp_top_eco
eco-ir-spread: IR_LEVEL_LANE = build/signoff/sfp_lane_eco
eco-ir-spread: IR_CONFIG = sfp_top_eco
ir-spread eco-ir-spread: flow/common/ir_spread.tcl
	mkdir -p $(ir_spread_dir)
	IR_ODB=$(IR_TOP_ODB) \
	IR_POWER=$(IR_LEVEL_TOP)/power/instances.tsv \
	IR_LIMITS=signoff/sfp_top.limits.toml \
	IR_LANE_ODB=$(IR_LANE_DB) \
	IR_LANE_POWER=$(IR_LEVEL_LANE)/power/instances.tsv \
	IR_LANE_LIMITS=signoff/sfp_lane.limits.toml \
	IR_LANE_REPORT=$(IR_LEVEL_LANE)/report.json \
	IR_SOURCES=signoff/$(IR_CONFIG).toml \
	IR_OHMS=$(IR_LEVEL_TOP)/ir/VDD.tcl \
	IR_OUT=$(ir_spread_dir) \
	openroad -no_splash -exit flow/common/ir_spread.tcl > $(ir_spread_dir)/ir_spread.log 2>&1; \
	status=$$?; cat $(ir_spread_dir)/ir_spread.log; exit $$status

# SATURATING-SUM ECO SOURCES
# The frozen RTL, bench and constraints stay as they are. The ECO's patches
# are applied to copies under build/eco, with design files that name them.
eco = build/eco
define eco_bench
import json, sys
design = json.load(sys.stdin)
design["bench"]["data"].append("tests/cases_saturate")
design["bench"]["plusargs"] += ["+test=sat_tiles", "+test=sat_resets"]
json.dump(design, sys.stdout, indent=2)
endef
export eco_bench
eco-sources: $(eco)/sources.done
$(eco)/sources.done: eco/saturate.patch $(wildcard eco/saturate_tb.patch) eco/saturate_sdc.patch \
  designs/sfp_lane.json designs/sfp_top.json $(wildcard rtl/*.sv tb/*.sv) \
  flow/sfp_top/func.sdc flow/sfp_top/shift.sdc
	rm -rf $(eco)/rtl $(eco)/tb $(eco)/flow
	mkdir -p $(eco)/flow/sfp_top
	cp -r rtl tb $(eco)/
	cp flow/sfp_top/func.sdc flow/sfp_top/shift.sdc $(eco)/flow/sfp_top/
	patch -p1 -d $(eco) < eco/saturate.patch
	if [ -f eco/saturate_tb.patch ]; then patch -p1 -d $(eco) < eco/saturate_tb.patch; fi
	patch -p1 -d $(eco) < eco/saturate_sdc.patch
	for level in sfp_lane sfp_top; do \
	  sed -e 's|"rtl/|"$(eco)/rtl/|' -e 's|"tb/|"$(eco)/tb/|' \
	    -e 's|"flow/sfp_top/\([a-z]*\.sdc\)"|"$(eco)/flow/sfp_top/\1"|' designs/$$level.json | \
	    python3 -c "$$eco_bench" > $(eco)/$$level.json; \
	done
	touch $@

# SATURATING-SUM LANE ECO
# The patched RTL is synthesized with the lane's own settings, and eco.tcl
# replaces the changed cones in the routed lane. The ECO's netlist, database
# and views land in build/eco/sfp_lane/results under the flow's names.
eco_lane = $(CURDIR)/$(eco)/sfp_lane
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sfp_lane/config.mk \
  DESIGN_JSON=$(CURDIR)/$(eco)/sfp_lane.json \
  WORK_HOME=$(eco_lane) \
  RESULTS_DIR=$(eco_lane)/results \
  LOG_DIR=$(eco_lane)/logs \
  REPORTS_DIR=$(eco_lane)/reports \
  OBJECTS_DIR=$(eco_lane)/objects \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)'
eco-lane: $(eco)/sfp_lane/eco.done
$(eco)/sfp_lane/eco.done: $(eco)/sources.done build/sfp_lane/final.done flow/sfp_lane/eco.tcl
	rm -rf $(eco_lane)
	mkdir -p $(eco_lane)
	$(eco_orfs) do-yosys-canonicalize do-yosys do-1_synth
	$(eco_orfs) run ECO_INPUT_DIR=$(CURDIR)/build/sfp_lane/results \
	  ECO_NETLIST=$(eco_lane)/results/1_2_yosys.v ECO_OUTPUT_DIR=$(eco_lane)/results \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_lane/eco.tcl RUN_LOG_NAME_STEM=eco
	$(eco_orfs) do-gds
	touch $@

# SATURATING-SUM LANE VIEWS
# The ECO'd lane's LEF and Liberty, one session a corner, written into
# build/eco/sfp_lane with the hand-off views' script, which times the lane
# on its routed extraction. The top's ECO and the hand-off read them.
eco_lane_views = $(eco)/sfp_lane/sfp_lane.lef $(eco)/sfp_lane/sfp_lane_slow.lib \
  $(eco)/sfp_lane/sfp_lane_fast.lib $(eco)/sfp_lane/sfp_lane_typical.lib
eco-lane-views: $(eco)/sfp_lane/abstract.done
$(eco)/sfp_lane/abstract.done: $(eco)/sfp_lane/eco.done flow/common/handoff_views.tcl
	for corner in slow fast typical; do \
	  $(eco_orfs) run CORNERS=$$corner ABSTRACT_STAGE=6_final \
	    RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	@for view in $(eco_lane_views); do \
	  test -f $$view || { echo "$$view was not written"; exit 1; }; \
	done
	touch $@

# SATURATING-SUM TOP ECO
# eco.tcl repairs the routed top against the ECO'd lane's views and the
# ECO's constraints, and the GDS merges the ECO'd lane's layout. It starts
# from the closed top, the route repair's database. The top's
# RTL is unchanged, so its synthesized netlist is carried over for sign-off.
eco_top = $(CURDIR)/$(eco)/sfp_top
eco_top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sfp_top/config.mk \
  DESIGN_JSON=$(CURDIR)/$(eco)/sfp_top.json \
  LANE_DIR=$(eco_lane) \
  WORK_HOME=$(eco_top) \
  RESULTS_DIR=$(eco_top)/results \
  LOG_DIR=$(eco_top)/logs \
  REPORTS_DIR=$(eco_top)/reports \
  OBJECTS_DIR=$(eco_top)/objects \
  NUM_CORES=$(ROUTE_REPAIR_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)'
eco-top: $(eco)/sfp_top/eco.done
$(eco)/sfp_top/eco.done: $(eco)/sources.done build/sfp_top/repair.done $(eco)/sfp_lane/eco.done \
  $(eco)/sfp_lane/abstract.done flow/sfp_top/eco.tcl $(route_repair_scripts)
	rm -rf $(eco_top)
	mkdir -p $(eco_top)/results
	cp build/sfp_top/results/1_2_yosys.v $(eco_top)/results/
	$(eco_top_orfs) run REPAIR_INPUT_DIR=$(top_repair)/results \
	  REPAIR_OUTPUT_DIR=$(eco_top)/results REPAIR_SDC=$(CURDIR)/$(eco)/flow/sfp_top/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/eco.tcl RUN_LOG_NAME_STEM=eco || \
	  $(call route_mend,$(eco_top_orfs),$(eco_top),$(CURDIR)/$(eco)/flow/sfp_top/func.sdc)
	$(eco_top_orfs) run REPAIR_OUTPUT_DIR=$(eco_top)/results REPAIR_SDC=$(CURDIR)/$(eco)/flow/sfp_top/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap
	$(eco_top_orfs) run REPAIR_OUTPUT_DIR=$(eco_top)/results REPAIR_SDC=$(CURDIR)/$(eco)/flow/sfp_top/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/sfp_top/route_slew.tcl RUN_LOG_NAME_STEM=slew
	$(eco_top_orfs) do-gds
	touch $@

# SATURATING-SUM TRIAL
# The lane through placement on a patched copy of the RTL, with the lane's own
# flow settings, then its sum-register margin. The margin step fails while
# any sum-register path keeps less than 200 ps.
trial = $(CURDIR)/build/trial_saturate
trial_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sfp_lane/config.mk \
  DESIGN_JSON=$(trial)/sfp_lane.json \
  WORK_HOME=$(trial)/flow \
  RESULTS_DIR=$(trial)/flow/results \
  LOG_DIR=$(trial)/flow/logs \
  REPORTS_DIR=$(trial)/flow/reports \
  OBJECTS_DIR=$(trial)/flow/objects \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)'

trial-saturate: eco/saturate.patch designs/sfp_lane.json
	rm -rf $(trial)/rtl $(trial)/flow
	mkdir -p $(trial)
	cp -r rtl $(trial)/rtl
	patch -p1 -d $(trial) < eco/saturate.patch
	sed 's|"rtl/|"build/trial_saturate/rtl/|' designs/sfp_lane.json > $(trial)/sfp_lane.json
	$(trial_orfs) do-yosys-canonicalize do-yosys do-1_synth
	cd $(trial)/flow && openroad -no_splash -exit $(CURDIR)/flow/common/report_synth.tcl \
	  2>&1 | tee logs/synth_report.log
	$(trial_orfs) do-floorplan
	$(trial_orfs) do-place
	for mode in func shift; do \
	  $(trial_orfs) run CHECK_STAGE=3_place CHECK_MODE=$$mode \
	    RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=checks_$$mode || exit 1; \
	done
	$(trial_orfs) run SUM_STAGE=3_place SUM_MARGIN_PS=200 \
	  SUM_SDC=$(CURDIR)/flow/sfp_lane/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/sum_paths.tcl RUN_LOG_NAME_STEM=sum_paths

# EARLY SIGN-OFF
early-lane: build/sfp_lane/checks.done
	signoff run signoff/sfp_lane.toml --early build/sfp_lane/results/3_place.odb
early-top: build/sfp_top/synth.done
	signoff run signoff/sfp_top.toml --early build/sfp_top/results/1_2_yosys.v

# FLAT TIMING
# Both levels' final netlists and parasitics, as their sign-off runs write
# them, in one sta session a mode and corner. The Liberty lists and the reset
# inputs that may stand without an input delay come from the top's flow
# configuration. The ECO'd design is timed from its own sign-off folders with
# the ECO's copies of the top's constraints, into a folder of its own.
FLAT_LANE ?= build/signoff/sfp_lane
FLAT_TOP ?= build/signoff/sfp_top
FLAT_SDC_DIR ?= flow/sfp_top
FLAT_THREADS ?= 2
flat_sessions = func_SS shift_SS func_FF shift_FF
flat_query = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sfp_top/config.mk print-$(1) | sed 's/^$(1): //'
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_lib_list = $(if $(filter SS,$(call flat_corner,$(1))),WC,BC)_NLDM_LIB_FILES
flat_exits = $(foreach folder,build/flat_timing build/flat_timing_eco,$(flat_sessions:%=$(folder)/%/exit))

build/flat_timing_eco/%: FLAT_LANE = build/signoff/sfp_lane_eco
build/flat_timing_eco/%: FLAT_TOP = build/signoff/sfp_top_eco
build/flat_timing_eco/%: FLAT_SDC_DIR = $(eco)/flow/sfp_top

flat-timing: FLAT_DIR = build/flat_timing
flat-timing: $(flat_sessions:%=build/flat_timing/%/exit)
eco-flat-timing: FLAT_DIR = build/flat_timing_eco
eco-flat-timing: $(flat_sessions:%=build/flat_timing_eco/%/exit)
flat-timing eco-flat-timing:
	@{ printf 'mode\tcorner\tsetup WNS (ps)\tsetup TNS (ps)\thold WNS (ps)\thold TNS (ps)\tunannotated\tunconstrained\tresult\tnotes\n'; \
	  for session in $(flat_sessions); do \
	    head -n 1 $(FLAT_DIR)/$$session/result.txt 2>/dev/null || \
	      printf '%s\t%s\t-\t-\t-\t-\t-\t-\tFAIL\tno result\n' $${session%_*} $${session#*_}; \
	  done; } > $(FLAT_DIR)/summary.tsv
	@column -t -s "$$(printf '\t')" $(FLAT_DIR)/summary.tsv
	@! grep -qvx 0 $^

# A session's exit status is kept so that every session runs and the summary
# shows them all. Each session also writes lane_budgets.tsv, the slack at the
# lanes' pins by port group against the lane's own port budgets.
$(flat_exits): %/exit: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	libs=$$($(call flat_query,$(call flat_lib_list,$(notdir $*)))) && \
	async=$$($(call flat_query,ASYNC_INPUTS)) && \
	FLAT_MODE=$(call flat_mode,$(notdir $*)) FLAT_CORNER=$(call flat_corner,$(notdir $*)) FLAT_LIBS="$$libs" \
	FLAT_MEMORIES="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" \
	FLAT_LANE_DIR=$(FLAT_LANE) FLAT_TOP_DIR=$(FLAT_TOP) FLAT_SDC=$(FLAT_SDC_DIR)/$(call flat_mode,$(notdir $*)).sdc \
	FLAT_ASYNC_INPUTS="$$async" FLAT_REPORTS=$(@D) \
	sta -no_splash -threads $(FLAT_THREADS) -exit flow/common/flat_timing.tcl > $(@D)/sta.log 2>&1; \
	echo $$? > $@

# SCAN SHIFT
# Each level's chains are traced and shifted on its netlist. The top links the
# lane's netlist for its four lanes.
SCAN_LANE_NETLIST ?= build/sfp_lane/results/6_final.v
SCAN_TOP_NETLIST ?= build/sfp_top/repair/results/6_final.v
build/sfp_lane/results/6_final.v: build/sfp_lane/final.done
build/sfp_top/repair/results/6_final.v: build/sfp_top/repair.done

scan-shift: scan-shift-lane scan-shift-top
scan-shift-lane: $(SCAN_LANE_NETLIST) flow/common/scan_shift.py tb/scan_shift_tb.sv
	FLOW_HOME=$(FLOW_HOME) flow/common/scan_shift.py build/scan_shift/sfp_lane sfp_lane $(SCAN_LANE_NETLIST)
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) flow/common/scan_shift.py tb/scan_shift_tb.sv
	FLOW_HOME=$(FLOW_HOME) flow/common/scan_shift.py build/scan_shift/sfp_top sfp_top $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# SATURATING-SUM ECO CHECKS
# The project's own checks on the ECO'd levels. The targets check also holds
# every macro of the ECO'd lane to the closed lane's database.
eco-targets-lane: $(eco)/sfp_lane/eco.done flow/check_targets.tcl
	$(eco_orfs) run CHECK_STAGE=6_final TARGETS_CLOSED_ODB=$(CURDIR)/build/sfp_lane/results/6_final.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl RUN_LOG_NAME_STEM=targets_eco
eco-targets-top: $(eco)/sfp_top/eco.done build/sfp_top/repair.done flow/check_targets.tcl
	$(eco_top_orfs) run CHECK_STAGE=6_final TARGETS_CLOSED_ODB=$(top_repair)/results/6_final.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl RUN_LOG_NAME_STEM=targets_eco

# Chains are traced from the netlists, so the chains that the two new flops
# join are shifted at their new lengths.
$(eco)/sfp_lane/results/6_final.v: $(eco)/sfp_lane/eco.done
$(eco)/sfp_top/results/6_final.v: $(eco)/sfp_top/eco.done
eco-scan-shift: eco-scan-shift-lane eco-scan-shift-top
eco-scan-shift-lane: $(eco)/sfp_lane/results/6_final.v flow/common/scan_shift.py tb/scan_shift_tb.sv
	FLOW_HOME=$(FLOW_HOME) flow/common/scan_shift.py build/scan_shift_eco/sfp_lane sfp_lane \
	  $(eco)/sfp_lane/results/6_final.v
eco-scan-shift-top: $(eco)/sfp_top/results/6_final.v $(eco)/sfp_lane/results/6_final.v \
  flow/common/scan_shift.py tb/scan_shift_tb.sv
	FLOW_HOME=$(FLOW_HOME) flow/common/scan_shift.py build/scan_shift_eco/sfp_top sfp_top \
	  $(eco)/sfp_top/results/6_final.v $(eco)/sfp_lane/results/6_final.v

# Every register of u_acc_rmw, the overflow flag with the sums, against the
# 200 ps of design review R8 at the slow corner. The lane's func.sdc is read
# as in the frozen check, so these registers carry the clock's own
# uncertainty and not the flow's extra 200 ps.
eco-sum-paths: $(eco)/sfp_lane/eco.done flow/common/sum_paths.tcl
	$(eco_orfs) run SUM_STAGE=6_final SUM_MARGIN_PS=200 SUM_CORNER=slow \
	  'SUM_REGISTER_CELLS=*u_acc_rmw.*' SUM_SDC=$(CURDIR)/flow/sfp_lane/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/sum_paths.tcl RUN_LOG_NAME_STEM=sum_paths_eco

# HAND-OFF VIEWS AND CONSTRAINTS
# The ECO'd top's abstract and one Liberty view a corner, one session a corner
# as for the lane, against the ECO'd lane's views and the ECO's constraints.
# The top's configuration would time the typical corner with the lane's slow
# view, so the typical list is given here.
eco_top_views = $(eco)/sfp_top/sfp_top.lef $(eco)/sfp_top/sfp_top_slow.lib \
  $(eco)/sfp_top/sfp_top_typical.lib $(eco)/sfp_top/sfp_top_fast.lib
eco_top_views_orfs = $(eco_top_orfs) NUM_CORES=$(NUM_CORES) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(eco_lane)/sfp_lane_typical.lib'
.PHONY: eco-top-views eco-sdc
eco-top-views: $(eco)/sfp_top/views.done
$(eco)/sfp_top/views.done: $(eco)/sfp_top/eco.done $(eco)/sources.done flow/common/handoff_views.tcl
	for corner in slow typical fast; do \
	  $(eco_top_views_orfs) run CORNERS=$$corner ABSTRACT_STAGE=6_final \
	    SDC_FILE=$(CURDIR)/$(eco)/flow/sfp_top/func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@for view in $(eco_top_views); do \
	  test -s $$view || { echo "$$view was not written"; exit 1; }; \
	done
	touch $@

# Each level's constraints of each mode, resolved by the timer on the ECO'd
# database with the tree built, so that every port budget is a number against
# a register's clock pin and nothing sources the sign-off library. A fresh sta
# session then reads each file alone on the same netlist and parasitics, and
# fails if the arrival or slack at any port differs. Arguments: the level's
# flow command, its constraints folder.
standalone_sdc = for mode in func shift; do \
    $(1) run 'CORNERS=slow typical fast' SDC_STAGE=6_final SDC_MODE=$$mode SDC_INPUT=$(2)/$$mode.sdc \
      RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode && \
    $(1) run 'CORNERS=slow typical fast' SDC_STAGE=6_final SDC_MODE=$$mode SDC_READ_BACK=1 \
      OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
      RUN_LOG_NAME_STEM=sdc_read_back_$$mode || exit 1; \
  done
eco-sdc: $(eco)/sfp_lane/sdc.done $(eco)/sfp_top/sdc.done
$(eco)/sfp_lane/sdc.done: $(eco)/sfp_lane/eco.done flow/common/handoff_sdc.tcl \
  flow/sfp_lane/func.sdc flow/sfp_lane/shift.sdc
	$(call standalone_sdc,$(eco_orfs),$(CURDIR)/flow/sfp_lane)
	touch $@
$(eco)/sfp_top/sdc.done: $(eco)/sfp_top/eco.done $(eco)/sources.done flow/common/handoff_sdc.tcl
	$(call standalone_sdc,$(eco_top_views_orfs),$(CURDIR)/$(eco)/flow/sfp_top)
	touch $@

# HAND-OFF
# GDS, LEF, Liberty, netlists, SPEF, SDC and databases of both levels in one
# folder, with MANIFEST.tsv naming the run behind each file. The target builds
# nothing else: it fails on any missing or empty file and names it.
HANDOFF_DIR ?= build/handoff
HANDOFF_LANE ?= build/eco/sfp_lane
HANDOFF_LANE_LOG ?= $(HANDOFF_LANE)/logs/eco.log
HANDOFF_LANE_TARGET ?= eco-lane
HANDOFF_VIEWS_TARGET ?= eco-lane-views
HANDOFF_LANE_SIGNOFF ?= build/signoff/sfp_lane_eco
HANDOFF_LANE_CONFIG ?= signoff/sfp_lane_eco.toml
HANDOFF_TOP ?= build/eco/sfp_top
HANDOFF_TOP_LOG ?= $(HANDOFF_TOP)/logs/eco.log
HANDOFF_TOP_TARGET ?= eco-top
HANDOFF_TOP_VIEWS_TARGET ?= eco-top-views
HANDOFF_SDC_TARGET ?= eco-sdc
HANDOFF_TOP_SIGNOFF ?= build/signoff/sfp_top_eco
HANDOFF_TOP_CONFIG ?= signoff/sfp_top_eco.toml

handoff_item = --item $(1) $(2) '$(3)' $(4)
handoff_lane_items = \
  $(call handoff_item,sfp_lane.gds,$(HANDOFF_LANE)/results/6_final.gds,$(HANDOFF_LANE_TARGET),$(HANDOFF_LANE)/logs/6_1_merge.log) \
  $(call handoff_item,sfp_lane.odb,$(HANDOFF_LANE)/results/6_final.odb,$(HANDOFF_LANE_TARGET),$(HANDOFF_LANE_LOG)) \
  $(call handoff_item,sfp_lane.v,$(HANDOFF_LANE)/results/6_final.v,$(HANDOFF_LANE_TARGET),$(HANDOFF_LANE_LOG)) \
  $(call handoff_item,sfp_lane.lef,$(HANDOFF_LANE)/sfp_lane.lef,$(HANDOFF_VIEWS_TARGET),$(HANDOFF_LANE)/logs/abstract_slow.log) \
  $(foreach corner,slow typical fast,$(call handoff_item,sfp_lane_$(corner).lib,$(HANDOFF_LANE)/sfp_lane_$(corner).lib,$(HANDOFF_VIEWS_TARGET),$(HANDOFF_LANE)/logs/abstract_$(corner).log)) \
  $(foreach corner,SS TT FF,$(call handoff_item,sfp_lane_$(corner).spef,$(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef,signoff run $(HANDOFF_LANE_CONFIG),$(HANDOFF_LANE_SIGNOFF)/report.json)) \
  $(foreach mode,func shift,$(call handoff_item,sfp_lane_$(mode).sdc,$(HANDOFF_LANE)/sfp_lane_$(mode).sdc,$(HANDOFF_SDC_TARGET),$(HANDOFF_LANE)/logs/sdc_read_back_$(mode).log)) \
  $(call handoff_item,sfp_lane_signoff.json,$(HANDOFF_LANE_SIGNOFF)/report.json,signoff run $(HANDOFF_LANE_CONFIG),$(HANDOFF_LANE_SIGNOFF)/report.json)
handoff_top_items = \
  $(call handoff_item,sfp_top.gds,$(HANDOFF_TOP)/results/6_final.gds,$(HANDOFF_TOP_TARGET),$(HANDOFF_TOP)/logs/6_1_merge.log) \
  $(call handoff_item,sfp_top.odb,$(HANDOFF_TOP)/results/6_final.odb,$(HANDOFF_TOP_TARGET),$(HANDOFF_TOP_LOG)) \
  $(call handoff_item,sfp_top.v,$(HANDOFF_TOP)/results/6_final.v,$(HANDOFF_TOP_TARGET),$(HANDOFF_TOP_LOG)) \
  $(call handoff_item,sfp_top.lef,$(HANDOFF_TOP)/sfp_top.lef,$(HANDOFF_TOP_VIEWS_TARGET),$(HANDOFF_TOP)/logs/views_slow.log) \
  $(foreach corner,slow typical fast,$(call handoff_item,sfp_top_$(corner).lib,$(HANDOFF_TOP)/sfp_top_$(corner).lib,$(HANDOFF_TOP_VIEWS_TARGET),$(HANDOFF_TOP)/logs/views_$(corner).log)) \
  $(foreach corner,SS TT FF,$(call handoff_item,sfp_top_$(corner).spef,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef,signoff run $(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP_SIGNOFF)/report.json)) \
  $(foreach mode,func shift,$(call handoff_item,sfp_top_$(mode).sdc,$(HANDOFF_TOP)/sfp_top_$(mode).sdc,$(HANDOFF_SDC_TARGET),$(HANDOFF_TOP)/logs/sdc_read_back_$(mode).log)) \
  $(call handoff_item,sfp_top_signoff.json,$(HANDOFF_TOP_SIGNOFF)/report.json,signoff run $(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP_SIGNOFF)/report.json)

handoff: flow/common/handoff.py
	flow/common/handoff.py --out $(HANDOFF_DIR) $(handoff_lane_items) $(handoff_top_items)

# SIGN-OFF
# Both levels from their sources to GDS, the route repair of the top, the
# saturating-sum ECO of both levels, the sign-off command on each of the four
# configurations, the project's own checks and the hand-off, as one graph that
# runs two steps at a time: the lane's sign-off, ECO and checks go beside the
# top's build. Every step runs (-k), and the target fails if any of them
# failed. The two sum-register margin reports (design review R8) read below
# their 200 ps bar: listed misses.
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 6
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) release-steps

# Build steps run their own targets one recipe at a time (-j1), since the
# flow's makefile lists a stage's steps as goals of one command.
step-lane:
	$(MAKE) -j1 final-lane
	$(MAKE) -j1 abstract-lane LANE_VIEW_STAGE=6_final
step-top: step-lane
	$(MAKE) -j1 repair-top
step-eco-lane: step-lane
	$(MAKE) -j1 eco-lane-views
# The closed top's sign-off and checks wait for the top ECO to end, passed
# or failed, since its router needs 27 GB. The ECO's exit status is kept,
# and the steps that read its results fail on it.
step-eco-top-ended: step-top step-eco-lane
	mkdir -p $(rel)
	$(MAKE) -j1 eco-top; echo $$? > $(rel)/eco-top.exit
step-eco-top: step-eco-top-ended
	@status=$$(cat $(rel)/eco-top.exit); test "$$status" = 0 || { echo "make eco-top ended with exit $$status"; exit 1; }

# A step that passed leaves a stamp in build/release. Its key holds the
# sources, the built files it reads and the keys of the steps it follows, so
# a stopped run resumes at the step it was in, and a changed input runs the
# step again. Arguments: step, steps it follows, build steps, files, command.
rel = build/release
release_sources = Makefile $(shell find rtl tb tests models model designs signoff flow eco \
  -type f -not -name '*.pyc' | LC_ALL=C sort)
define release_step
$(rel)/$(1).key: FORCE | $(3) $(2:%=$(rel)/%.done)
	@flow/common/stage_key.sh $$@ $$(release_sources) $(4) $(2:%=$(rel)/%.key)
$(rel)/$(1).done: $(rel)/$(1).key
	$(5)
	touch $$@
release-steps: $(rel)/$(1).done
endef

lane_built = build/sfp_lane/results/1_2_yosys.v build/sfp_lane/results/6_final.odb \
  build/sfp_lane/results/6_final.gds build/sfp_lane/results/6_final.v $(lane_views)
top_built = build/sfp_top/results/1_2_yosys.v build/sfp_top/repair/results/6_final.odb \
  build/sfp_top/repair/results/6_final.gds build/sfp_top/repair/results/6_final.v
eco_lane_built = $(eco)/sfp_lane/results/1_2_yosys.v $(eco)/sfp_lane/results/6_final.odb \
  $(eco)/sfp_lane/results/6_final.gds $(eco)/sfp_lane/results/6_final.v $(eco_lane_views)
eco_top_built = $(eco)/sfp_top/results/6_final.odb $(eco)/sfp_top/results/6_final.gds \
  $(eco)/sfp_top/results/6_final.v
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES)

# The top's sign-off waits for the top's ECO to end, since its router needs
# 27 GB, and the top's scan shift for the same router, beside which it ran
# out of time.
$(eval $(call release_step,sfp_top,sfp_lane,step-top step-eco-top-ended,$(top_built) $(lane_built),$(call signoff_run,sfp_top)))
$(eval $(call release_step,sfp_top_eco,sfp_lane_eco,step-eco-top,$(eco_top_built) $(eco_lane_built) $(top_built),$(call signoff_run,sfp_top_eco)))
$(eval $(call release_step,sfp_lane,,step-lane,$(lane_built),$(call signoff_run,sfp_lane)))
$(eval $(call release_step,sfp_lane_eco,,step-eco-lane,$(eco_lane_built) $(lane_built),$(call signoff_run,sfp_lane_eco)))
$(eval $(call release_step,reset-x,,,,$$(MAKE) -j1 reset-x))
$(foreach check,final-targets-sfp_lane sum-paths-lane-final scan-shift-lane,\
  $(eval $(call release_step,$(check),,step-lane,$(lane_built),$$(MAKE) -j1 $(check))))
$(foreach check,eco-targets-lane eco-sum-paths eco-scan-shift-lane,\
  $(eval $(call release_step,$(check),,step-eco-lane,$(eco_lane_built) $(lane_built),$$(MAKE) -j1 $(check))))
$(foreach check,final-targets-sfp_top scan-shift-top,\
  $(eval $(call release_step,$(check),,step-top step-eco-top-ended,$(top_built) $(lane_built),$$(MAKE) -j1 $(check))))
$(foreach check,eco-targets-top eco-scan-shift-top,\
  $(eval $(call release_step,$(check),,step-eco-top,$(eco_top_built) $(eco_lane_built) $(top_built),$$(MAKE) -j1 $(check))))
$(eval $(call release_step,flat-timing,sfp_lane sfp_top,,,$$(MAKE) -j 2 flat-timing))
$(eval $(call release_step,ir-spread,sfp_lane sfp_top,,,$$(MAKE) -j1 ir-spread))
$(eval $(call release_step,eco-flat-timing,sfp_lane_eco sfp_top_eco,step-eco-top,,$$(MAKE) -j 2 eco-flat-timing))
$(eval $(call release_step,eco-ir-spread,sfp_lane_eco sfp_top_eco,,,$$(MAKE) -j1 eco-ir-spread))
$(eval $(call release_step,handoff-views,,step-eco-top,$(eco_top_built) $(eco_lane_built),$$(MAKE) -j1 eco-top-views eco-sdc))
$(eval $(call release_step,handoff,sfp_lane_eco sfp_top_eco handoff-views,step-eco-top,,$$(MAKE) -j1 handoff))

# CONTINUOUS INTEGRATION
# Sources, bench, mutants and coverage of both levels and of both ECO
# configurations on the patched copies, the four-state reset check, the lane
# through placement with the flow's checks and targets, and both levels'
# constraints by the early run. Every check runs (-k), and the target fails if
# any of them failed.
CI_JOBS ?= 3
CI_SIGNOFF_CORES ?= 3
ci_configs = sfp_top_eco sfp_top sfp_lane_eco sfp_lane
.PHONY: ci-layout $(ci_configs:%=ci-%)

# The patched copies are made before the parallel runs. While eco-sources
# runs, make gives the place of the top's ECO run to the next job, and that
# run would then wait behind both lane runs. A patch that fails here is tried
# again by the ECO runs, which then fail.
ci:
	-$(MAKE) eco-sources
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target reset-x ci-layout $(ci_configs:%=ci-%)

# The layout steps run one recipe at a time, as in the release steps.
ci-layout:
	$(MAKE) -j1 place-lane targets-sfp_lane early-lane
	$(MAKE) -j1 abstract-lane LANE_VIEW_STAGE=3_place
	$(MAKE) -j1 early-top

# The sign-off runs share the jobs with the layout steps, the two top runs
# first because the top's mutants take longest. At most the layout's 8 cores
# and two runs of 3 are busy at once. The runs write to build/ci, so that they
# never empty the full runs' folders in build/signoff, which flat timing, the
# IR check and the hand-off read.
ci-sfp_lane_eco ci-sfp_top_eco: $(eco)/sources.done
$(ci_configs:%=ci-%): ci-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage \
	  -j $(CI_SIGNOFF_CORES) --out build/ci/$*
