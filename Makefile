# Pilotfish-BDEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: print-check-env run-script all synth floorplan pdn scan place repair detail groute check early clean FORCE

include flow/config.mk
-include model/model.mk
.DEFAULT_GOAL := all

BUILD     ?= build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  = constraints/func.sdc
# Each tool run appends its target, elapsed seconds and peak memory (kB)
TIMED      = /usr/bin/time -a -o $(BUILD)/stage_times.txt -f '$@ %e %M'
OPENROAD   = $(TIMED) openroad -no_init -no_splash -exit -threads $(THREADS)

export DESIGN_NAME THREADS TRACKER_DEPTH SYNTH_DELAY_PS SYNTH_ABC SYNTH_FULL_DRIVE SYNTH_DFF SYNTH_DONT_USE TIE_HI TIE_LO RTL_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS SDC_FILES PLATFORM_DIR
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL PIN_LAYER_H PIN_LAYER_V
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TAP_CELL TAP_DISTANCE
export CHECK_UTILIZATION START_UTILIZATION_MAX PENDING_FILE SCAN_FROM SCAN_TO DONT_USE PLACE_DENSITY SLVT_MAX_PCT SETUP_MARGIN PLACE_SETUP_MARGIN ECO_SETUP_MARGIN ECO_WIRE_RC_SCALE REPAIR_TNS SLEW_MARGIN SLEW_LIMIT SLEW_BUFFERS
export MACRO_L2 MACRO_L3 MACRO_RANGE MACRO_CLASSIFIER MACRO_SHADOW MACRO_TRAP
export SYNTH_LIBS = $(call cell_libs,$(VT_MAIN),SS)
export ICG_LIB    = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export BUILD

all: detail

# A stage runs again only when the content of its inputs changes. Each stamp
# holds a hash of the stage's scripts, settings and input files, and is
# rewritten only when that hash differs, so dates alone never trigger a run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') ; } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# Stage runner: openroad on the stage's script, log beside the checkpoint
define run_openroad
	STAGE_DIR=$(@D) $(OPENROAD) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }
endef

LIB_VARS   = TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS THREADS
FLOOR_VARS = MACRO_L2 MACRO_L3 MACRO_RANGE MACRO_CLASSIFIER MACRO_SHADOW MACRO_TRAP CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL PIN_LAYER_H PIN_LAYER_V \
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL TAP_DISTANCE
COMMON_TCL = flow/common.tcl $(SDC_FILES) constraints/bdec_environment.sdc constraints/bdec_exceptions.sdc

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),TRACKER_DEPTH SYNTH_DELAY_PS SYNTH_ABC SYNTH_FULL_DRIVE SYNTH_DFF SYNTH_DONT_USE SYNTH_LIBS MACRO_LIBS ICG_LIB TIE_HI TIE_LO)

$(BUILD)/synth/bdec.v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) $(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/cell_count.py $(@D)/stat.txt > $(@D)/cell_count.txt
	cat $(@D)/cell_count.txt

synth: $(BUILD)/synth/bdec.v

# Time and peak memory of every tool run in this build folder
.PHONY: times
times:
	python3 flow/stage_times.py $(BUILD)/stage_times.txt

# Area by unit: the same synthesis kept hierarchical, its hierarchy by name (record "Area by unit")
.PHONY: area
area: $(BUILD)/synth/bdec.v
	mkdir -p $(BUILD)/area
	STAGE_DIR=$(BUILD)/area SYNTH_BY_UNIT=1 yosys -q -l $(BUILD)/area/area.log -c flow/synth.tcl > /dev/null || { tail -20 $(BUILD)/area/area.log; exit 1; }
	python3 flow/area_units.py $(BUILD)/area/stat.json $(BUILD)/area/hierarchy.json | tee $(BUILD)/area/units.txt

# Floorplan: outline, macros, pins, taps
$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/bdec.v
	$(call stamp,flow/floorplan.tcl $(COMMON_TCL) $(BUILD)/synth/bdec.v $(BUILD)/synth/sync_flops.txt,$(LIB_VARS) $(FLOOR_VARS) SCAN_TO)

$(BUILD)/floorplan/bdec.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_openroad,floorplan)

floorplan: $(BUILD)/floorplan/bdec.odb

# Power grid
$(BUILD)/pdn/inputs.sha: FORCE | $(BUILD)/floorplan/bdec.odb
	$(call stamp,flow/pdn.tcl $(COMMON_TCL) $(BUILD)/floorplan/bdec.odb,$(LIB_VARS))

$(BUILD)/pdn/bdec.odb: $(BUILD)/pdn/inputs.sha
	$(call run_openroad,pdn)

pdn: $(BUILD)/pdn/bdec.odb

# Scan flops
$(BUILD)/scan/inputs.sha: FORCE | $(BUILD)/pdn/bdec.odb
	$(call stamp,flow/scan_swap.tcl $(COMMON_TCL) $(BUILD)/pdn/bdec.odb $(BUILD)/synth/sync_flops.txt,$(LIB_VARS) SCAN_FROM SCAN_TO)

$(BUILD)/scan/bdec.odb: $(BUILD)/scan/inputs.sha
	$(call run_openroad,scan_swap)

scan: $(BUILD)/scan/bdec.odb

# Global placement
$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/scan/bdec.odb
	$(call stamp,flow/global_place.tcl $(COMMON_TCL) $(BUILD)/scan/bdec.odb,$(LIB_VARS) DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER WEST_CELLS WEST_LOADS LOOP_CELLS LOOP_EXCLUDE LOOP_LOGIC_PASSES LOOP_X0 LOOP_X1)

$(BUILD)/place/bdec.odb: $(BUILD)/place/inputs.sha
	$(call run_openroad,global_place)

place: $(BUILD)/place/bdec.odb

# Timing repair
$(BUILD)/repair/inputs.sha: FORCE | $(BUILD)/place/bdec.odb
	$(call stamp,flow/repair.tcl $(COMMON_TCL) $(BUILD)/place/bdec.odb,$(LIB_VARS) DONT_USE SLVT_MAX_PCT PLACE_SETUP_MARGIN SLEW_MARGIN)

$(BUILD)/repair/bdec.odb: $(BUILD)/repair/inputs.sha
	$(call run_openroad,repair)

repair: $(BUILD)/repair/bdec.odb

# Detailed placement
$(BUILD)/detail/inputs.sha: FORCE | $(BUILD)/repair/bdec.odb
	$(call stamp,flow/detail_place.tcl $(COMMON_TCL) $(BUILD)/repair/bdec.odb,$(LIB_VARS))

$(BUILD)/detail/bdec.odb: $(BUILD)/detail/inputs.sha
	$(call run_openroad,detail_place)

detail: $(BUILD)/detail/bdec.odb

# Global route: pin access of the rotated macros, grid reach, overflow
$(BUILD)/groute/inputs.sha: FORCE | $(BUILD)/detail/bdec.odb
	$(call stamp,flow/groute.tcl $(COMMON_TCL) $(BUILD)/detail/bdec.odb,$(LIB_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENT)

$(BUILD)/groute/bdec.odb: $(BUILD)/groute/inputs.sha
	$(call run_openroad,groute)

groute: $(BUILD)/groute/bdec.odb

# Floorplan and scan targets on the placed design
check: $(BUILD)/detail/bdec.odb
	mkdir -p $(BUILD)/check
	STAGE_DIR=$(BUILD)/check CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/check/check_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/check/check_floorplan.log; exit 1; }
	tests/cases/check_floorplan_bad/run.sh

# The check's environment, for its bad-input test
print-check-env:
	@printf 'export %s\n' $(foreach v,BUILD START_UTILIZATION_MAX PENDING_FILE MACRO_L2 MACRO_L3 MACRO_RANGE MACRO_CLASSIFIER MACRO_SHADOW MACRO_TRAP \
	  MACRO_HALO CHECK_UTILIZATION MAX_ROUTING_LAYER THREADS PLATFORM_DIR SS_LIBS MACRO_LIBS,'$(v)="$($(v))"')

# An OpenROAD script in the flow's environment, for inspection
# (make run-script SCRIPT=path STAGE_DIR=folder)
run-script:
	mkdir -p $(STAGE_DIR)
	STAGE_DIR=$(STAGE_DIR) $(OPENROAD) $(SCRIPT)

# Sign-off's early checks on the placed database with its scan chains: the
# functional mode's scan-port exceptions match no path before stitching
early: $(BUILD)/stitch/bdec.odb
	signoff run signoff/bdec.toml --early $< --out $(BUILD)/signoff/early

# Bench, own checks and CI
include signoff/verify.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place \
	  $(BUILD)/repair $(BUILD)/detail $(BUILD)/groute $(BUILD)/check

FORCE:

# ---------------------------------------------------------------------------
# Back end: scan chains, clock tree, routing, GDS, hand-off views, sign-off
# ---------------------------------------------------------------------------

.PHONY: stitch cts global droute eco slew final route gds views signoff
export CORE_CHAINS CTS_LATE_PORTS CTS_LATE_REGISTERS CTS_LATE_REGISTER_BUFFERS CTS_LATE_BUFFER_DELAY CTS_LATE_SLACK CTS_LATE_KEEP CTS_LATE_BUFFERS CTS_PORT_LATE CTS_PORT_LATE_STEP CTS_PORT_EARLY CTS_PORT_KEEP CTS_BUFFERS CTS_ROOT_BUFFER CTS_NDR CTS_LEAF_SINKS CTS_LEAF_SPAN CTS_LEAF_BUFFERS CTS_SINK_CAP CTS_WIRE_CAP CTS_WIRE_FACTOR CTS_TAP_CLUSTERS CTS_MATCH_BUFFER CTS_SRAM_BUFFER CTS_MAX_WIRE HOLD_MARGIN HOLD_BUFFERS ROUTE_THREADS ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS ECO_ROUTE SLEW_SELECT SLEW_SPLIT_RADIUS SLEW_SPLIT_SPACING SLEW_BUFFER_REST SLEW_MEND_HOLD SLEW_MEND_SETUP_FLOOR FINAL_SETUP_MARGIN FINAL_MAX_PASSES FILL_CELLS RCX_RULES CELL_GDS
BACKEND_TCL = $(COMMON_TCL) flow/corners.tcl
ROUTE_VARS  = $(LIB_VARS) FF_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# Scan chains by location
$(BUILD)/stitch/inputs.sha: FORCE | $(BUILD)/detail/bdec.odb
	$(call stamp,flow/scan_stitch.tcl $(COMMON_TCL) $(BUILD)/detail/bdec.odb $(BUILD)/synth/sync_flops.txt,$(LIB_VARS) DONT_USE SLEW_MARGIN SETUP_MARGIN CORE_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER)

$(BUILD)/stitch/bdec.odb: $(BUILD)/stitch/inputs.sha
	$(call run_openroad,scan_stitch)

stitch: $(BUILD)/stitch/bdec.odb

# Clock trees, then setup and hold repair at both corners
$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/stitch/bdec.odb
	$(call stamp,flow/cts.tcl flow/useful_skew.tcl $(BACKEND_TCL) $(BUILD)/stitch/bdec.odb,$(ROUTE_VARS) DONT_USE SLVT_MAX_PCT SLEW_MARGIN CTS_LATE_PORTS CTS_LATE_REGISTERS CTS_LATE_REGISTER_BUFFERS CTS_LATE_BUFFER_DELAY CTS_LATE_SLACK CTS_LATE_KEEP CTS_LATE_BUFFERS CTS_PORT_LATE CTS_PORT_LATE_STEP CTS_PORT_EARLY CTS_PORT_KEEP CTS_BUFFERS CTS_ROOT_BUFFER CTS_NDR CTS_LEAF_SINKS CTS_LEAF_SPAN CTS_LEAF_BUFFERS CTS_SINK_CAP CTS_WIRE_CAP CTS_WIRE_FACTOR CTS_TAP_CLUSTERS CTS_MATCH_BUFFER CTS_SRAM_BUFFER CTS_MAX_WIRE HOLD_MARGIN HOLD_BUFFERS)

$(BUILD)/cts/bdec.odb: $(BUILD)/cts/inputs.sha
	$(call run_openroad,cts)

cts: $(BUILD)/cts/bdec.odb

# Timing-driven global route
$(BUILD)/global/inputs.sha: FORCE | $(BUILD)/cts/bdec.odb
	$(call stamp,flow/global.tcl $(BACKEND_TCL) $(BUILD)/cts/bdec.odb,$(ROUTE_VARS) ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS)

$(BUILD)/global/bdec.odb: $(BUILD)/global/inputs.sha
	$(call run_openroad,global)

global: $(BUILD)/global/bdec.odb

# Detailed route along the global route's guides
$(BUILD)/droute/inputs.sha: FORCE | $(BUILD)/global/bdec.odb
	$(call stamp,flow/droute.tcl $(BACKEND_TCL) $(BUILD)/global/bdec.odb,$(ROUTE_VARS) ROUTE_THREADS)

$(BUILD)/droute/bdec.odb: $(BUILD)/droute/inputs.sha
	$(call run_openroad,droute)

droute: $(BUILD)/droute/bdec.odb

# Timing ECO on the routed database: extraction in a session of its own,
# then slew, setup and hold repair and incremental routing
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/droute/bdec.odb
	$(call stamp,flow/eco.tcl flow/eco_common.tcl flow/extract.tcl $(BACKEND_TCL) $(BUILD)/droute/bdec.odb,$(ROUTE_VARS) DONT_USE SLVT_MAX_PCT ECO_SETUP_MARGIN ECO_WIRE_RC_SCALE REPAIR_TNS SLEW_MARGIN SLEW_LIMIT SLEW_BUFFERS HOLD_MARGIN HOLD_BUFFERS ROUTE_THREADS ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS ECO_ROUTE RCX_RULES)

$(BUILD)/eco/bdec.odb: $(BUILD)/eco/inputs.sha
	mkdir -p $(@D)
	STAGE_DIR=$(@D) EXTRACT_ODB=$(BUILD)/droute/bdec.odb EXTRACT_SPEF=$(@D)/routed.spef $(OPENROAD) flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	$(call run_openroad,eco)

eco: $(BUILD)/eco/bdec.odb

# Nets that the ECO's route left over the transition limit: a stronger
# driver or a small buffer tree each, and a route of the changed nets only
$(BUILD)/slew/inputs.sha: FORCE | $(BUILD)/eco/bdec.odb
	$(call stamp,flow/slew.tcl flow/eco_common.tcl $(BACKEND_TCL) $(BUILD)/eco/bdec.odb $(BUILD)/eco/eco.spef,$(ROUTE_VARS) DONT_USE SLEW_LIMIT SLEW_MARGIN SLEW_SELECT SLEW_BUFFERS SLEW_SPLIT_RADIUS SLEW_SPLIT_SPACING SLEW_BUFFER_REST SLEW_MEND_HOLD SLEW_MEND_SETUP_FLOOR HOLD_MARGIN HOLD_BUFFERS ROUTE_THREADS ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS RCX_RULES)

$(BUILD)/slew/bdec.odb: $(BUILD)/slew/inputs.sha
	STAGE_DIR=$(@D) SLEW_ODB=$(BUILD)/eco/bdec.odb SLEW_SPEF=$(BUILD)/eco/eco.spef $(OPENROAD) flow/slew.tcl \
	  > $(@D)/slew.log 2>&1 || { tail -20 $(@D)/slew.log; exit 1; }

# A second pass on the first's extraction: the first judges the nets it
# builds on estimates, and in the release run's first start two of its own
# split nets came out of its route at 103 and 107 ps at SS
$(BUILD)/slew2/inputs.sha: FORCE | $(BUILD)/slew/bdec.odb
	$(call stamp,flow/slew.tcl flow/eco_common.tcl $(BACKEND_TCL) $(BUILD)/slew/bdec.odb $(BUILD)/slew/slew.spef,$(ROUTE_VARS) DONT_USE SLEW_LIMIT SLEW_MARGIN SLEW_SELECT SLEW_BUFFERS SLEW_SPLIT_RADIUS SLEW_SPLIT_SPACING SLEW_BUFFER_REST SLEW_MEND_HOLD SLEW_MEND_SETUP_FLOOR HOLD_MARGIN HOLD_BUFFERS ROUTE_THREADS ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS RCX_RULES)

$(BUILD)/slew2/bdec.odb: $(BUILD)/slew2/inputs.sha
	STAGE_DIR=$(@D) SLEW_ODB=$(BUILD)/slew/bdec.odb SLEW_SPEF=$(BUILD)/slew/slew.spef $(OPENROAD) flow/slew.tcl \
	  > $(@D)/slew.log 2>&1 || { tail -20 $(@D)/slew.log; exit 1; }

slew: $(BUILD)/slew2/bdec.odb

# Last setup misses by threshold swap on the routed database and the slew
# stage's extraction: the swapped cells keep their wires, so nothing is
# routed again
$(BUILD)/final/inputs.sha: FORCE | $(BUILD)/slew2/bdec.odb
	$(call stamp,flow/final.tcl flow/eco_common.tcl $(BACKEND_TCL) $(BUILD)/slew2/bdec.odb $(BUILD)/slew2/slew.spef,$(ROUTE_VARS) FINAL_SETUP_MARGIN FINAL_MAX_PASSES HOLD_MARGIN SLVT_MAX_PCT)

$(BUILD)/final/bdec.odb: $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) FINAL_ODB=$(BUILD)/slew2/bdec.odb FINAL_SPEF=$(BUILD)/slew2/slew.spef $(OPENROAD) flow/final.tcl \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

final: $(BUILD)/final/bdec.odb

# Fill, routed views, extracted timing. ROUTE_FROM=droute leaves the ECO
# stages out, ROUTE_FROM=eco the slew passes and the threshold swaps,
# ROUTE_FROM=slew the second slew pass and the threshold swaps,
# ROUTE_FROM=slew2 the threshold swaps.
ROUTE_FROM ?= final
export ROUTE_FROM

$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/$(ROUTE_FROM)/bdec.odb
	$(call stamp,flow/route.tcl flow/eco_common.tcl $(BACKEND_TCL) $(BUILD)/$(ROUTE_FROM)/bdec.odb,$(ROUTE_VARS) FILL_CELLS RCX_RULES ROUTE_FROM)

$(BUILD)/route/bdec.odb: $(BUILD)/route/inputs.sha
	$(call run_openroad,route)

route: $(BUILD)/route/bdec.odb

# GDS with KLayout, the kit's cells as instances
$(BUILD)/gds/bdec.gds: flow/gds.py $(BUILD)/route/bdec.odb
	@mkdir -p $(@D)
	$(TIMED) $(PYTHON_EXE) flow/gds.py $(BUILD)/route/bdec.def $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

gds: $(BUILD)/gds/bdec.gds

# Layout picture: macros, cells by kind and the clock tree, without fill
$(BUILD)/route/bdec.png: flow/picture.tcl flow/render_layout.py $(BUILD)/route/bdec.odb
	STAGE_DIR=$(@D) PICTURE_ODB=$(BUILD)/route/bdec.odb PICTURE_SHAPES=$(@D)/picture.txt $(OPENROAD) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/render_layout.py $(@D)/picture.txt $@

# Hand-off views: abstract, netlist, SDC and SPEF, and Liberty in one session a corner
VIEWS = $(BUILD)/views

$(VIEWS)/bdec.lef: flow/views.tcl $(BACKEND_TCL) $(BUILD)/route/bdec.odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; exit 1; }

$(VIEWS)/bdec_%.lib: flow/views_liberty.tcl $(BACKEND_TCL) $(VIEWS)/bdec.lef
	STAGE_DIR=$(@D) VIEW_CORNER=$* $(OPENROAD) flow/views_liberty.tcl > $(@D)/liberty_$*.log 2>&1 || { tail -20 $(@D)/liberty_$*.log; exit 1; }

views: $(VIEWS)/bdec.lef $(VIEWS)/bdec_ss.lib $(VIEWS)/bdec_ff.lib $(BUILD)/gds/bdec.gds $(BUILD)/route/bdec.png

# Full sign-off of A0 and B0 on their routed databases and GDS, and the own
# checks of both. A0's stages run alone, then its GDS, picture and views side
# by side, then A0's sign-off alone, so that A0's verdict is known before B0
# builds. A0's own checks run beside B0's stages, and B0's views, own checks
# and frozen checks beside each other. A sign-off never runs beside a
# detailed route: one of its routing checks was killed for memory beside
# B0's route (record "Sign-off of the build of commit 8b558ce"). Every part runs, and any
# failing fails the target (SIGNOFF_FLAGS=--record writes the runs'
# figures). Each run's exit status is kept in build/signoff/NAME.status, and
# a missing status fails.
.PHONY: signoff-a0 signoff-b0 a0-views
define signoff_run
	mkdir -p $(BUILD)/signoff
	$(TIMED) signoff run signoff/$(1).toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(1).log 2>&1; echo $$? > $(BUILD)/signoff/$(1).status
	tail -40 $(BUILD)/signoff/$(1).log
endef

a0-views:
	$(MAKE) --no-print-directory $(BUILD)/synth/bdec.v $(BUILD)/route/bdec.odb
	$(MAKE) --no-print-directory -j4 views

signoff-a0: $(BUILD)/synth/bdec.v $(BUILD)/route/bdec.odb $(BUILD)/gds/bdec.gds views
	$(call signoff_run,bdec)

signoff-b0: $(BUILD)/route/bdec.odb b0 b0-views
	$(call signoff_run,bdec_b0)

signoff:
	$(MAKE) --no-print-directory a0-views
	$(MAKE) --no-print-directory signoff-a0
	status=0; \
	$(MAKE) --no-print-directory -k -j2 b0 b0-views own-checks || status=1; \
	$(MAKE) --no-print-directory -k -j3 b0-own-checks b0-frozen b0-frozen-faults || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	for run in bdec bdec_b0; do test "$$(cat $(BUILD)/signoff/$$run.status)" = 0 || status=1; done; \
	exit $$status

# ---------------------------------------------------------------------------
# B0 stepping: an ECO script on A0's routed database, with its own views
# ---------------------------------------------------------------------------

.PHONY: b0 b0-gds b0-views b0-frozen b0-frozen-faults b0-own-checks
B0                ?= $(BUILD)/b0
B0_FROM           ?= $(BUILD)/route
B0_SDC             = constraints/func_b0.sdc
B0_SLEW_MARGIN     = 1
# Every signal net but the clock nets is routed again along its guides, as
# in A0's ECO stage. Routing the changed nets alone over the other nets'
# wires (B0_ROUTE=changed) stopped with DRT-1231 in B0's first run, and on
# the A0 of commit 26e74e8 it ended with 129 markers that the router left
# unchanged through 60 further iterations (record "B0 ECO").
B0_ROUTE          ?= every
B0_ROUTE_THREADS   = 8
B0_HOLD_MARGIN     = 2
B0_CHANGE_MAX_PCT  = 4
# The slew stage on B0's extraction: nets over B0's 75 ps limit at SS get a
# stronger driver, a buffer tree or one buffer beside the driver, to 70 ps,
# and hold endpoints under B0's 2 ps margin a delay cell. A first run
# selected every net over 70 ps (633 nets, 1,106 routed again) with
# repeaters 40 um apart, and the repeater chains it put on nets of 70 to
# 75 ps cost 50 ps of setup on the doorbell link's credit paths; unchanged
# nets keep their wires, so nets under the limit stay under it.
B0_SLEW_LIMIT      = 75
B0_SLEW_SELECT     = 75
B0_SLEW_STAGE_MARGIN = 5
export B0_FROM B0_SLEW_MARGIN B0_HOLD_MARGIN B0_CHANGE_MAX_PCT B0_ROUTE

# Stages of B0 in a tree of their own: the repair and its route (eco), the
# slew stage, the threshold swaps (final) and the route stage (fill,
# extraction), the last three from A0's scripts under B0's constraints and
# margins. B0's routed database sits in route/ of its own tree, as A0's
# does, so that the view scripts read it with BUILD set to that tree.
B0_ENV = BUILD=$(B0) SDC_FILES=$(B0_SDC) ROUTE_THREADS=$(B0_ROUTE_THREADS) SLEW_LIMIT=$(B0_SLEW_LIMIT) \
         SLEW_SELECT=$(B0_SLEW_SELECT) SLEW_MARGIN=$(B0_SLEW_STAGE_MARGIN) SLEW_BUFFER_REST=1 SLEW_MEND_HOLD=1 \
         HOLD_MARGIN=$(B0_HOLD_MARGIN) ROUTE_FROM=final
B0_VARS = $(ROUTE_VARS) DONT_USE HOLD_BUFFERS SLEW_BUFFERS ROUTE_ADJUSTMENT ROUTE_CRITICAL_NETS RCX_RULES \
          B0_SLEW_MARGIN B0_HOLD_MARGIN B0_ROUTE B0_ROUTE_THREADS B0_SLEW_LIMIT B0_SLEW_SELECT B0_SLEW_STAGE_MARGIN \
          SLEW_SPLIT_SPACING SLEW_SPLIT_RADIUS SLEW_MEND_SETUP_FLOOR FINAL_SETUP_MARGIN FINAL_MAX_PASSES SLVT_MAX_PCT FILL_CELLS B0_CHANGE_MAX_PCT

$(B0)/eco/inputs.sha: FORCE | $(B0_FROM)/bdec.odb
	$(call stamp,eco/b0.tcl eco/b0_common.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0_FROM)/bdec.odb $(B0_FROM)/bdec.spef $(B0_FROM)/scan_chains.txt,$(B0_VARS))

$(B0)/eco/bdec.odb: $(B0)/eco/inputs.sha
	STAGE_DIR=$(@D) $(B0_ENV) $(OPENROAD) eco/b0.tcl > $(@D)/b0.log 2>&1 || { tail -20 $(@D)/b0.log; exit 1; }

$(B0)/slew/inputs.sha: FORCE | $(B0)/eco/bdec.odb
	$(call stamp,flow/slew.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/eco/bdec.odb $(B0)/eco/eco.spef,$(B0_VARS))

$(B0)/slew/bdec.odb: $(B0)/slew/inputs.sha
	STAGE_DIR=$(@D) $(B0_ENV) SLEW_ODB=$(B0)/eco/bdec.odb SLEW_SPEF=$(B0)/eco/eco.spef $(OPENROAD) flow/slew.tcl \
	  > $(@D)/slew.log 2>&1 || { tail -20 $(@D)/slew.log; exit 1; }

# A second pass of the slew stage on the first's extraction: the first
# judges its new nets on estimates, and on the A0 of commit 26e74e8 eight of
# them came out of its route over 75 ps
$(B0)/slew2/inputs.sha: FORCE | $(B0)/slew/bdec.odb
	$(call stamp,flow/slew.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/slew/bdec.odb $(B0)/slew/slew.spef,$(B0_VARS))

$(B0)/slew2/bdec.odb: $(B0)/slew2/inputs.sha
	STAGE_DIR=$(@D) $(B0_ENV) SLEW_ODB=$(B0)/slew/bdec.odb SLEW_SPEF=$(B0)/slew/slew.spef $(OPENROAD) flow/slew.tcl \
	  > $(@D)/slew.log 2>&1 || { tail -20 $(@D)/slew.log; exit 1; }

$(B0)/final/inputs.sha: FORCE | $(B0)/slew2/bdec.odb
	$(call stamp,flow/final.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/slew2/bdec.odb $(B0)/slew2/slew.spef,$(B0_VARS))

$(B0)/final/bdec.odb: $(B0)/final/inputs.sha
	STAGE_DIR=$(@D) $(B0_ENV) FINAL_ODB=$(B0)/slew2/bdec.odb FINAL_SPEF=$(B0)/slew2/slew.spef $(OPENROAD) flow/final.tcl \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(B0)/route/inputs.sha: FORCE | $(B0)/final/bdec.odb
	$(call stamp,flow/route.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/final/bdec.odb,$(B0_VARS))

$(B0)/route/bdec.odb: $(B0)/route/inputs.sha
	STAGE_DIR=$(@D) $(B0_ENV) $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# Count of changed instances against A0's and B0's margins by class on the
# finished database; stops above B0_CHANGE_MAX_PCT
$(B0)/route/b0.txt: eco/b0_report.tcl eco/b0_common.tcl flow/eco_common.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/route/bdec.odb
	STAGE_DIR=$(@D) $(B0_ENV) B0_CELLS=$(B0)/eco/a0_cells.txt $(OPENROAD) eco/b0_report.tcl > $(@D)/b0_report.log 2>&1 \
	  || { tail -20 $(@D)/b0_report.log; exit 1; }

b0: $(B0)/route/b0.txt

$(B0)/gds/bdec.gds: flow/gds.py $(B0)/route/bdec.odb
	@mkdir -p $(@D)
	$(TIMED) $(PYTHON_EXE) flow/gds.py $(B0)/route/bdec.def $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

b0-gds: $(B0)/gds/bdec.gds

# Hand-off views of B0, from the same scripts as A0's
$(B0)/views/bdec.lef: flow/views.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/route/bdec.odb
	@mkdir -p $(@D)
	BUILD=$(B0) SDC_FILES=$(B0_SDC) STAGE_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; exit 1; }

$(B0)/views/bdec_%.lib: flow/views_liberty.tcl $(BACKEND_TCL) $(B0_SDC) $(B0)/views/bdec.lef
	BUILD=$(B0) SDC_FILES=$(B0_SDC) STAGE_DIR=$(@D) VIEW_CORNER=$* $(OPENROAD) flow/views_liberty.tcl > $(@D)/liberty_$*.log 2>&1 \
	  || { tail -20 $(@D)/liberty_$*.log; exit 1; }

b0-views: $(B0)/views/bdec.lef $(B0)/views/bdec_ss.lib $(B0)/views/bdec_ff.lib $(B0)/gds/bdec.gds

# Macro places and the supply wiring against A0's, which [frozen] cannot name,
# and the check's bad-input test
b0-frozen: $(B0)/route/bdec.odb
	mkdir -p $(B0)/frozen
	FROZEN_FROM=$(B0_FROM)/bdec.odb FROZEN_TO=$< STAGE_DIR=$(B0)/frozen $(OPENROAD) signoff/frozen_b0.tcl \
	  > $(B0)/frozen/frozen_b0.log 2>&1 || { tail -12 $(B0)/frozen/frozen_b0.log; exit 1; }

# B0's own checks: shift through every chain and the targets (utilization,
# SLVT share, hold buffers, clock transition) on B0's routed database, with
# the verification targets pointed at B0's tree
b0-own-checks: $(B0)/route/bdec.odb
	$(MAKE) --no-print-directory BUILD=$(B0) -o $(B0)/route/bdec.odb scan-shift targets

b0-frozen-faults: $(B0_FROM)/bdec.odb
	tests/cases/frozen_b0_changed/run.sh $< $(B0)/frozen_b0_changed
