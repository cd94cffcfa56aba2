# ==============================================================================
# Makefile -- Winkle-RME synthesis, layout and checks
# ==============================================================================
# Stages are redone when the content of their inputs changes: each stage keeps
# a file of input sums, rewritten only when a sum differs.

BUILD   ?= build
THREADS ?= 8
VIEWER  ?= openroad

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_rme_tile := $(addprefix rtl/,rme_tile.v rme_lane.v rme_slice.v rme_clock_gate.v rme_shift_window.v)
RTL_rme_top  := $(sort $(wildcard rtl/*.v))

KEEP_rme_tile := rme_lane rme_slice
KEEP_rme_top  := rme_loader rme_sequencer rme_ereader rme_feeder rme_postproc rme_regfile rme_apb_bridge

# The views' script feeds no stage, so a change to it redoes only the views.
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/route.tcl flow/lib/final.tcl flow/lib/abstract.tcl,\
                         $(sort $(wildcard flow/lib/*.tcl)))
HOOKS    := $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

TILE_VIEWS := $(BUILD)/rme_tile/views
TILE_STAGE ?= final/final

MACROS_rme_tile :=
MACROS_rme_top  := $(TILE_VIEWS)/rme_tile.lef $(foreach corner,slow fast typical,$(TILE_VIEWS)/rme_tile_$(corner).lib) \
                   $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SYNTH_LIBS_rme_tile :=
SYNTH_LIBS_rme_top  := $(TILE_VIEWS)/rme_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Input sums
# ------------------------------------------------------------------------------
# $(stamp) writes the sums of all prerequisites but FORCE, and the recipe's own
# settings, to the target; the file changes only when one of them does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------
# Every stage reads the settings, the constraints and the macros' views again,
# so a change to any of them redoes it even when the stage before it comes out
# the same.
STAGE_INPUTS_rme_tile = flow/rme_tile/setup.tcl constraints/rme_tile.sdc $(MACROS_rme_tile)
STAGE_INPUTS_rme_top  = flow/rme_top/setup.tcl constraints/rme_top.sdc $(MACROS_rme_top)

# $(1): rme_tile or rme_top
define level_rules

$(BUILD)/$(1)/synth.sum: private STAMP_SETTINGS = keep=$$(KEEP_$(1)) effort=$$(SYNTH_EFFORT)
$(BUILD)/$(1)/synth.sum: $$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl $$(SYNTH_LIBS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	DESIGN=$(1) RTL_FILES="$$(RTL_$(1))" SDC_FILE=constraints/$(1).sdc \
	RESULTS=$(BUILD)/$(1)/synth KEEP_MODULES="$$(KEEP_$(1))" \
	MACRO_LIBS="$$(SYNTH_LIBS_$(1))" THREADS=$(THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	$$(call synthesize,$(BUILD)/$(1)/logs/synth.log)

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/synth/synth.v constraints/$(1).sdc \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(FLOW_LIB) $$(HOOKS) $$(MACROS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/3_global.sum: $(BUILD)/$(1)/2_floorplan.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/scan.tcl \
		$$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_place.sum: $(BUILD)/$(1)/3_global.odb $$(STAGE_INPUTS_$(1)) $$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_clock.sum: $(BUILD)/$(1)/4_place.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/clock.tcl \
		$$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	$$(call run_stage,$(1),2_floorplan,flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/3_global.odb: $(BUILD)/$(1)/3_global.sum
	$$(call run_stage,$(1),3_global,flow/lib/global.tcl)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sum
	$$(call run_stage,$(1),4_place,flow/lib/place.tcl)

$(BUILD)/$(1)/5_clock.odb: $(BUILD)/$(1)/5_clock.sum
	$$(call run_stage,$(1),5_clock,flow/$(1)/clock.tcl)

# Pictures of any saved stage.
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb
	PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE=$$(abspath $$@) MACRO_LEFS="$$(filter %.lef,$$(MACROS_$(1)))" \
	QT_QPA_PLATFORM=offscreen timeout 900 $(VIEWER) -no_splash -gui flow/lib/picture.tcl > $(BUILD)/$(1)/logs/$$*.picture.log 2>&1
	@test -s $$@

endef

# $(call run_stage,LEVEL,STAGE,SCRIPT)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) \
	$(call layout,$(3),$(BUILD)/$(1)/logs/$(2).log)
endef

$(foreach level,rme_tile rme_top,$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------------------
# Tile views for the top
# ------------------------------------------------------------------------------
# Each corner's Liberty view is written in a session of its own, since a view
# written beside other corners takes the slow clock-to-output.
$(TILE_VIEWS).sum: $(BUILD)/rme_tile/$(TILE_STAGE).odb constraints/rme_tile.sdc flow/rme_tile/setup.tcl \
		flow/lib/abstract.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(TILE_VIEWS)/rme_tile_%.lib: $(TILE_VIEWS).sum
	@mkdir -p $(TILE_VIEWS) $(BUILD)/rme_tile/logs
	BLOCK=rme_tile BUILD_DIR=$(BUILD)/rme_tile VIEW_STAGE=$(TILE_STAGE) VIEW_CORNER=$* \
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/rme_tile/logs/abstract_$*.log)

$(TILE_VIEWS)/rme_tile.lef: $(TILE_VIEWS)/rme_tile_slow.lib
	@test -s $@

# ------------------------------------------------------------------------------
# Top views for integration
# ------------------------------------------------------------------------------
# The same recipe as the tile's, on the top's final database.
TOP_VIEWS := $(BUILD)/rme_top/views

$(TOP_VIEWS).sum: $(BUILD)/rme_top/final/final.odb constraints/rme_top.sdc flow/rme_top/setup.tcl \
		flow/lib/abstract.tcl $(FLOW_LIB) $(MACROS_rme_top) FORCE
	$(stamp)

$(TOP_VIEWS)/rme_top_%.lib: $(TOP_VIEWS).sum
	@mkdir -p $(TOP_VIEWS) $(BUILD)/rme_top/logs
	BLOCK=rme_top BUILD_DIR=$(BUILD)/rme_top BUILD_ROOT=$(BUILD) VIEW_STAGE=final/final VIEW_CORNER=$* \
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/rme_top/logs/abstract_$*.log)

$(TOP_VIEWS)/rme_top.lef: $(TOP_VIEWS)/rme_top_slow.lib
	@test -s $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
synth-tile: $(BUILD)/rme_tile/synth/synth.v
floorplan-tile: $(BUILD)/rme_tile/2_floorplan.odb
place-tile: $(BUILD)/rme_tile/4_place.odb $(BUILD)/rme_tile/4_place.png
clock-tile: $(BUILD)/rme_tile/5_clock.odb
views-tile: $(filter $(TILE_VIEWS)/%,$(MACROS_rme_top))

synth-top: $(BUILD)/rme_top/synth/synth.v
floorplan-top: $(BUILD)/rme_top/2_floorplan.odb
place-top: $(BUILD)/rme_top/4_place.odb $(BUILD)/rme_top/4_place.png
clock-top: $(BUILD)/rme_top/5_clock.odb

# Floorplan and scan rules on each placed level. CHECK_BREAK=1 breaks the
# design in memory first, so the check must fail.
CHECK_BREAK  ?= 0
CHECK_LEVELS ?= rme_tile rme_top
CHECK_STAGE  ?= 4_place

check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).odb)
	@for level in $(CHECK_LEVELS); do \
	    log=$(BUILD)/$$level/logs/check_floorplan.log; \
	    BLOCK=$$level BUILD_DIR=$(BUILD)/$$level BUILD_ROOT=$(BUILD) CHECK_BREAK=$(CHECK_BREAK) CHECK_STAGE=$(CHECK_STAGE) \
	        $(call layout,scripts/check_floorplan.tcl,$$log); status=$$?; \
	    grep -h "^check:" $$log || cat $$log; \
	    test $$status -eq 0 || exit 1; \
	done

.PHONY: synth-tile floorplan-tile place-tile clock-tile views-tile synth-top floorplan-top place-top clock-top check-floorplan

# ==============================================================================
# Routing and final layout
# ==============================================================================
# Global and detailed routing (6_route, with the global-route checkpoint
# 6_global), then fill, supplies and extracted timing (final), and the merged
# GDS from the final DEF and the kit's cell layouts.
GDS_rme_tile := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEF_rme_tile := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# The top takes the tile's own GDS, and keeps the SRAMs, which the kit ships
# without a layout, as empty cells.
GDS_rme_top    := $(GDS_rme_tile)
LEF_rme_top    := $(LEF_rme_tile) $(filter %.lef,$(MACROS_rme_top))
BLOCKS_rme_top := $(BUILD)/rme_tile/final/final.gds
EMPTY_rme_top  := fakeram7_256x256

# $(call merge_gds,TOP,DEF,GDS,LEFS,CELL_GDS,LOG): the DEF's wiring with the
# kit's cell layouts, streamed by KLayout with the platform's layer map.
KLAYOUT          ?= klayout
MERGE_GDS_SCRIPT := flow/lib/merge_gds.py
merge_gds = $(KLAYOUT) -zz -r $(MERGE_GDS_SCRIPT) -rd top=$(1) -rd in_def=$(2) -rd out_gds=$(3) \
            -rd lefs="$(4)" -rd cells="$(5)" -rd blocks="$(BLOCKS_$(1))" -rd empty="$(EMPTY_$(1))" \
            -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(6) 2>&1

# $(1): rme_tile
define route_rules

$(BUILD)/$(1)/6_route.sum: $(BUILD)/$(1)/5_clock.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/route.tcl flow/lib/route.tcl \
		$$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sum
	$$(call run_stage,$(1),6_route,flow/lib/route.tcl)

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/6_route.odb $$(STAGE_INPUTS_$(1)) flow/lib/final.tcl $$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final.sum
	$$(call run_stage,$(1),final,flow/lib/final.tcl)

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/final/final.odb
	@test -s $$@

$(BUILD)/$(1)/final/gds.sum: $(BUILD)/$(1)/final/final.def $$(GDS_$(1)) $$(LEF_$(1)) $$(BLOCKS_$(1)) \
		$$(MERGE_GDS_SCRIPT) FORCE
	$$(stamp)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/gds.sum
	$$(call merge_gds,$(1),$(BUILD)/$(1)/final/final.def,$$@,$$(LEF_$(1)),$$(GDS_$(1)),$(BUILD)/$(1)/logs/gds.log)

endef

$(foreach level,rme_tile rme_top,$(eval $(call route_rules,$(level))))

route-tile: $(BUILD)/rme_tile/6_route.odb
final-tile: $(BUILD)/rme_tile/final/final.gds
route-top: $(BUILD)/rme_top/6_route.odb
final-top: $(BUILD)/rme_top/final/final.gds

.PHONY: route-tile final-tile route-top final-top

# ==============================================================================
# Scan shift simulation
# ==============================================================================
# Shifts a marked pattern through every chain of a placed level with scan_en
# held high and checks each scan output after exactly the chain's length. The
# top runs with the tile's netlist of the same stage inside (SCAN_STAGE, 3_global
# or 4_place). SCAN_BREAK=cut or swap simulates a copy with one link broken, so
# the check must fail.
SCAN_DIR     := $(BUILD)/scan_shift
SCAN_STAGE   ?= 4_place
SCAN_BREAK   ?=
SCAN_TIMEOUT ?= 900

# $(call scan_shift,LEVEL,OPTIONS)
scan_shift = python3 scripts/scan_shift.py --netlist $(BUILD)/$(1)/$(SCAN_STAGE).v --work $(SCAN_DIR)/$(1) \
             --simulator '$(SCAN_SIMULATOR)' --timeout $(SCAN_TIMEOUT) $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) $(2)

scan-shift-tile: $(BUILD)/rme_tile/$(SCAN_STAGE).odb
	$(call scan_shift,rme_tile,--clock clk)

scan-shift-top: $(BUILD)/rme_top/$(SCAN_STAGE).odb $(BUILD)/rme_tile/$(SCAN_STAGE).odb
	$(call scan_shift,rme_top,--clock clk --clock pclk --block $(BUILD)/rme_tile/$(SCAN_STAGE).v \
	    --model tb/models/fakeram7_256x256.v)

scan-shift: scan-shift-tile scan-shift-top

.PHONY: scan-shift scan-shift-tile scan-shift-top

# ==============================================================================
# Flat timing and clock skew
# ==============================================================================
# Setup and hold of the final top with the tile's netlist and parasitics in
# every tile, one corner a session, and the spread of clk at every register
# and SRAM, flat and in the tile alone. They run in OpenSTA, the timer under
# OpenROAD and the sign-off command (tools/README.rst says why). FLAT_BREAK=clock (or spef
# for the timing) breaks the input on purpose, so the check must fail.
TIMER        ?= sta
timer         = $(TIMER) -no_splash -exit $(1) > $(2) 2>&1
FLAT_DIR     := $(BUILD)/flat
FLAT_CORNERS ?= slow fast
SKEW_CORNERS ?= slow typical fast
SKEW_LEVELS  ?= rme_tile rme_top
FLAT_BREAK   ?=

flat-timing: $(foreach level,rme_tile rme_top,$(BUILD)/$(level)/final/final.odb)
	@mkdir -p $(FLAT_DIR)/logs
	@failed=0; for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/logs/flat_timing_$$corner.log; \
	    BUILD_ROOT=$(BUILD) FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$$corner FLAT_BREAK=$(FLAT_BREAK) \
	        $(call timer,scripts/flat_timing.tcl,$$log) || failed=1; \
	    grep -h "^flat-timing:" $$log || tail -n 20 $$log; \
	done; test $$failed -eq 0

clock-skew: $(foreach level,$(SKEW_LEVELS),$(BUILD)/$(level)/final/final.odb)
	@mkdir -p $(FLAT_DIR)/logs
	@failed=0; for level in $(SKEW_LEVELS); do for corner in $(SKEW_CORNERS); do \
	    log=$(FLAT_DIR)/logs/clock_skew_$${level}_$$corner.log; \
	    BUILD_ROOT=$(BUILD) FLAT_DIR=$(FLAT_DIR) FLAT_LEVEL=$$level FLAT_CORNER=$$corner FLAT_BREAK=$(FLAT_BREAK) \
	        $(call timer,scripts/clock_skew.tcl,$$log) || failed=1; \
	    grep -h "^clock-skew:" $$log || tail -n 20 $$log; \
	done; done; test $$failed -eq 0

# Every endpoint constrained in the shift mode, whose scan hops run through the
# clock gates, on each level's netlist of MODES_STAGE (the top with its tiles'
# netlists). MODES_SDC hands the check other constraints, so that
# tests/cases/rme_tile_shift_held.sdc must fail it.
MODES_LEVELS ?= rme_tile rme_top
MODES_MODES  ?= shift
MODES_STAGE  ?= final/final
MODES_SDC    ?=

check-modes: $(foreach level,$(MODES_LEVELS),$(BUILD)/$(level)/$(MODES_STAGE).odb)
	@mkdir -p $(FLAT_DIR)/logs
	@failed=0; for level in $(MODES_LEVELS); do for mode in $(MODES_MODES); do \
	    log=$(FLAT_DIR)/logs/check_modes_$${level}_$$mode.log; \
	    BUILD_ROOT=$(BUILD) FLAT_DIR=$(FLAT_DIR) MODES_LEVEL=$$level MODES_MODE=$$mode MODES_SDC=$(MODES_SDC) \
	    FLAT_TILE_NETLIST=$(BUILD)/rme_tile/$(MODES_STAGE).v FLAT_TOP_NETLIST=$(BUILD)/rme_top/$(MODES_STAGE).v \
	        $(call timer,scripts/check_modes.tcl,$$log) || failed=1; \
	    grep -h "^check-modes:" $$log || tail -n 20 $$log; \
	done; done; test $$failed -eq 0

.PHONY: flat-timing clock-skew check-modes

# ==============================================================================
# Power breakdown
# ==============================================================================
# Power of each level by kind, unit and register group, with the share of
# clocked edges that load a new value, read from a sign-off run's power table,
# routed netlist and workload activity. POWER_FROM names the folder that holds
# the levels' sign-off folders.
POWER_FROM ?= $(BUILD)/signoff
POWER_DIR  := $(BUILD)/power

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@for level in rme_tile rme_top; do \
	    python3 scripts/power_breakdown.py $(POWER_FROM) $$level $(POWER_DIR)/$$level.txt > $(POWER_DIR)/$$level.log 2>&1 \
	        || { cat $(POWER_DIR)/$$level.log; exit 1; }; \
	    head -n 1 $(POWER_DIR)/$$level.txt; \
	done

.PHONY: power-breakdown

# ==============================================================================
# Reset states
# ==============================================================================
# Four-state simulation of rme_top through reset, as RTL and as the netlists of
# RESET_STAGE: every control output must be known from the cycle in which the
# resets rise. RESET_BREAK=cut leaves the core reset synchronizer's input open
# in a copy, so the check must fail.
RESET_DIR   := $(BUILD)/reset_states
RESET_STAGE ?= final/final
RESET_BREAK ?=

# $(call reset_states,NAME,OPTIONS)
reset_states = python3 scripts/reset_states.py --work $(RESET_DIR)/$(1) --simulator '$(SCAN_SIMULATOR)' \
               --timeout $(SCAN_TIMEOUT) --model tb/models/fakeram7_256x256.v \
               $(if $(RESET_BREAK),--break $(RESET_BREAK)) $(2)

reset-states-rtl:
	$(call reset_states,rtl,--rtl rtl --model tb/models/ICGx1_ASAP7_75t_L.v)

reset-states-top: $(BUILD)/rme_top/$(RESET_STAGE).odb $(BUILD)/rme_tile/$(RESET_STAGE).odb
	$(call reset_states,rme_top,--netlist $(BUILD)/rme_top/$(RESET_STAGE).v --block $(BUILD)/rme_tile/$(RESET_STAGE).v)

reset-states: reset-states-rtl reset-states-top

.PHONY: reset-states reset-states-rtl reset-states-top

# ==============================================================================
# Lane check
# ==============================================================================
# The RTL testbench with tb/rme_lane_check.sv bound into rme_top, in the
# gaps, workload and extremes runs of the bench: every lane frozen from the
# fourth edge after each hold decision, exemplar operands in the lanes on the
# fifth advancing edge after their read, accumulator updates, PAUSE and
# reset. LANE_BREAK=hold
# or operand (or pause, addend14, holdreset) simulates a broken copy of the
# RTL, so the check must fail.
LANE_DIR   := $(BUILD)/lane_check
LANE_BREAK ?=

lane-check:
	python3 scripts/lane_check.py --work $(LANE_DIR)/$(or $(LANE_BREAK),rtl) --simulator '$(RTL_SIMULATOR)' \
	    --timeout $(SCAN_TIMEOUT) $(if $(LANE_BREAK),--break $(LANE_BREAK))

.PHONY: lane-check

# ==============================================================================
# Equivalence of the top
# ==============================================================================
# The top's synthesized netlist against its RTL, with the tiles and SRAMs
# compared at their pins. The scan outputs are compared too, since no chain is
# stitched yet. EQUIV_BREAK=1 proves a copy in which the XOR2 or XNOR2 nearest
# the input of EQUIV_FAULT takes the other function, so the check must fail.
EQUIV_DIR        := $(BUILD)/equiv
EQUIV_TOP_BUDGET ?= 600
EQUIV_BREAK      ?=
EQUIV_FAULT      ?= u_postproc.u_window.loss_low_4[16]

equiv-top: EQUIV_BUDGET = $(EQUIV_TOP_BUDGET)
equiv-top: $(BUILD)/rme_top/synth/synth.v
	$(call prove_equivalence,rme_top,$<,$(EQUIV_DIR)/rme_top$(if $(EQUIV_BREAK),_break),--blackbox rme_tile \
	    $(addprefix --lib ,$(filter-out $(TILE_VIEWS)/%,$(SYNTH_LIBS_rme_top))) --clock clk --clock pclk \
	    --compare-scan-outputs $(if $(EQUIV_BREAK),--break-register '$(EQUIV_FAULT)'))

.PHONY: equiv-top

# ==============================================================================
# Sign-off
# ==============================================================================
# `make signoff` builds both levels to their merged GDS, runs the sign-off
# command's whole run on the tile and then on the top (whose levels check needs
# the tile's), and the project's own checks on the final layouts. It goes on
# past a failed step and ends with "N passed, M failed".
SIGNOFF         ?= signoff
SIGNOFF_JOBS    ?= 4
SIGNOFF_OPTIONS ?=
OWN_CHECKS      := flat-timing clock-skew check-modes reset-states scan-shift lane-check equiv-top
SIGNOFF_LOGS    := $(BUILD)/signoff-logs

signoff: $(foreach level,rme_tile rme_top,$(BUILD)/$(level)/final/final.gds) views-tile
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for level in rme_tile rme_top; do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	    tail -n 1 $(SIGNOFF_LOGS)/$$level.log; \
	    if grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$$level.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for check in $(OWN_CHECKS) check-floorplan; do \
	    if $(MAKE) --no-print-directory $$check CHECK_STAGE=final/final SCAN_STAGE=final/final \
	            > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	        echo "$$check: passed"; passed=$$((passed + 1)); \
	    else \
	        echo "$$check: FAILED, see $(SIGNOFF_LOGS)/$$check.log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: signoff

# ==============================================================================
# Hand-off views
# ==============================================================================
# Views of both levels for integration, from the final layouts and from each
# level's sign-off folder (HANDOFF_SIGNOFF), into $(BUILD)/handoff/LEVEL. Each
# view is read back once by a tool other than its writer, the top's port arcs
# are compared with flat timing, and MANIFEST.txt records the files, the
# commit and the runs. HANDOFF_BREAK=gds, lef, liberty, netlist, spef, sdc or
# arcs hands one read-back a broken copy (of HANDOFF_BREAK_LEVEL), so it must
# fail. HANDOFF_VERDICTS lists the sign-off verdicts that a hand-off accepts.
HANDOFF_DIR         := $(BUILD)/handoff
HANDOFF_SIGNOFF     ?= $(BUILD)/signoff
HANDOFF_VERDICTS    ?= PASS
HANDOFF_BREAK       ?=
HANDOFF_BREAK_LEVEL ?= rme_tile
HANDOFF_LEVELS      := rme_tile rme_top
HANDOFF_CORNERS     := slow typical fast
HANDOFF_MODES       := func shift
KLAYOUT_PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD            ?= openroad

# Boundary of the views: no driving cell, the SDC's output load, 5 % OCV.
HANDOFF_LOAD   := 10
HANDOFF_DERATE := 0.05

EXTRACTION_slow    := SS
EXTRACTION_typical := TT
EXTRACTION_fast    := FF

VIEWS_rme_tile := $(TILE_VIEWS)
VIEWS_rme_top  := $(TOP_VIEWS)
KIT_CELL_LEFS  := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),\
                    .gds .lef .v _sim.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# $(1): rme_tile or rme_top
define handoff_rules

$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(VIEWS_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(VIEWS_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SIGNOFF)/$(1)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_sim.v: $(HANDOFF_DIR)/$(1)/$(1).v scripts/handoff_netlist.py
	python3 scripts/handoff_netlist.py --netlist $$< --out $$@ --lef $(KIT_CELL_LEFS)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(EXTRACTION_$(corner)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb constraints/$(1).sdc scripts/handoff_sdc.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(EXTRACTION_$(corner)).spef) \
		$(if $(filter rme_top,$(1)),$(filter %.lib,$(MACROS_rme_top)))
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_ODB=$$< HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF)/$(1)/parasitics \
	HANDOFF_OUT=$$@ HANDOFF_TILE_VIEWS=$(TILE_VIEWS) \
	    $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log 2>&1 || \
	    { grep "^handoff-sdc" $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log; tail -n 5 $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log; exit 1; }
	@grep -h "^handoff-sdc" $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# Flat timing of the top's ports, with the layouts that the views came from,
# at SS and FF: the scan ports in shift mode, the others in func mode.
HANDOFF_ARCS := $(foreach corner,slow fast,$(foreach mode,func shift,$(HANDOFF_DIR)/arcs/flat_$(corner)_$(mode).tsv))

$(HANDOFF_DIR)/arcs/flat_%.tsv: $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final/final.odb) \
		constraints/rme_top.sdc scripts/handoff_arcs.tcl
	@mkdir -p $(@D)
	BUILD_ROOT=$(BUILD) HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_OUT=$@ \
	    $(call timer,scripts/handoff_arcs.tcl,$(@D)/flat_$*.log) || { tail -n 5 $(@D)/flat_$*.log; rm -f $@; exit 1; }

handoff: $(HANDOFF_FILES) $(HANDOFF_ARCS)
	python3 scripts/handoff_readback.py --folder $(HANDOFF_DIR) --build $(BUILD) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --klayout-python $(KLAYOUT_PYTHON) --timer $(TIMER) \
	    --load $(HANDOFF_LOAD) --derate $(HANDOFF_DERATE) --breaks "$(HANDOFF_BREAK)" --break-level $(HANDOFF_BREAK_LEVEL)
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR)/MANIFEST.txt --folder $(HANDOFF_DIR) \
	    --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --levels $(HANDOFF_LEVELS) --verdicts $(HANDOFF_VERDICTS)

.PHONY: handoff

# ==============================================================================
# Continuous integration
# ==============================================================================
# `make ci` runs the steps below in three lanes, goes on past a failed step and
# ends with the line "N passed, M failed". The function steps of the two levels
# write only their own sign-off folders, so each has a lane of its own; the
# flow steps share the build folder and run in turn in the third. With
# CI_PARALLEL=0 the lanes run one after another. Each step has its own target
# (ci-STEP) and log under $(CI_DIR)/logs. MUTANTS=0 leaves the mutant check
# out of the function steps.

CI_DIR       := $(BUILD)/ci
CI_FAULTS    := $(CI_DIR)/faults
CI_PARALLEL  ?= 1
MUTANTS      ?= 1
EQUIV_BUDGET ?= 1200

comma     := ,
CI_CHECKS := lock,design,bench,coverage$(if $(filter 1 yes on true,$(MUTANTS)),$(comma)mutants)
CI_LANES  := function-top function-tile \
             flow-tile,flow-faults,modes-tile,equiv-tile,early-tile,early-top,floorplan-tile,floorplan-top,scan-shift
CI_STEPS  := $(subst $(comma), ,$(CI_LANES))

# Each step's line goes to the screen as it ends and to its lane's file, which
# the summary reads back in lane order.
ci:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/summary.txt $(CI_DIR)/lane-*.txt
	@begin=$$(date +%s); lane=0; \
	run_lane() { \
	    for step in $$(echo $$2 | tr ',' ' '); do \
	        log=$(CI_DIR)/logs/$$step.log; start=$$(date +%s); \
	        if $(MAKE) --no-print-directory ci-$$step > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	        printf '%-4s  %-15s %5d s  %s\n' $$verdict $$step $$(($$(date +%s) - start)) $$log \
	            | tee -a $(CI_DIR)/lane-$$1.txt; \
	    done; \
	}; \
	for steps in $(CI_LANES); do \
	    lane=$$((lane + 1)); \
	    if [ "$(CI_PARALLEL)" = 1 ]; then run_lane $$lane $$steps & else run_lane $$lane $$steps; fi; \
	done; \
	wait; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	passed=$$(cat $(CI_DIR)/lane-*.txt | grep -c '^PASS'); \
	failed=$$(cat $(CI_DIR)/lane-*.txt | grep -c -v '^PASS'); \
	if [ $$((passed + failed)) -ne $(words $(CI_STEPS)) ]; then \
	    echo "ci: $$((passed + failed)) of $(words $(CI_STEPS)) steps reported"; failed=$$((failed + 1)); \
	fi; \
	for log in $$(cat $(CI_DIR)/lane-*.txt | grep -v '^PASS' | awk '{print $$NF}'); do \
	    echo "$$log:"; tail -n 30 $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off by function: lock, design, bench, coverage and mutants of each level
# ------------------------------------------------------------------------------
ci-function-tile:
	signoff run signoff/rme_tile.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/tile

ci-function-top:
	signoff run signoff/rme_top.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/top

# ------------------------------------------------------------------------------
# Tile flow through global placement
# ------------------------------------------------------------------------------
# The stages stop on their own checks: constraints read with a warning,
# unclocked registers or unconstrained endpoints, a macro out of place, and a
# supply pin off VDD or VSS.
ci-flow-tile: $(BUILD)/rme_tile/3_global.odb
	@grep -h "^scan:" $(BUILD)/rme_tile/logs/2_floorplan.log $(BUILD)/rme_tile/logs/3_global.log
	@cat $(BUILD)/rme_tile/reports/3_global.summary

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------
# Each fault must stop its check with the check's own message.
# $(call expect_fault,NAME,SETTINGS,MESSAGE)
define expect_fault
	@mkdir -p $(CI_FAULTS)
	@if $(2) $(call layout,flow/faults.tcl,$(CI_FAULTS)/$(1).log); then \
	    echo "fault $(1): not caught"; exit 1; \
	fi; \
	if grep -q '$(3)' $(CI_FAULTS)/$(1).log; then \
	    echo "fault $(1): caught"; grep -h -m1 '$(3)' $(CI_FAULTS)/$(1).log; \
	else \
	    echo "fault $(1): stopped, but not by its check"; tail -n 5 $(CI_FAULTS)/$(1).log; exit 1; \
	fi
endef

ci-flow-faults: $(BUILD)/rme_tile/synth/synth.v $(BUILD)/rme_tile/3_global.odb $(BUILD)/rme_top/2_floorplan.odb
	$(call expect_fault,missing_pin,BLOCK=rme_tile BUILD_DIR=$(CI_FAULTS)/rme_tile \
	    NETLIST=$(BUILD)/rme_tile/synth/synth.v FAULT=constraints \
	    FAULT_SDC=tests/cases/rme_tile_missing_pin.sdc,constraints: .* gave [0-9]* warnings)
	$(call expect_fault,unclocked,BLOCK=rme_tile BUILD_DIR=$(CI_FAULTS)/rme_tile \
	    NETLIST=$(BUILD)/rme_tile/synth/synth.v FAULT=constraints \
	    FAULT_SDC=tests/cases/rme_tile_unclocked.sdc,constraints: check_setup found)
	$(call expect_fault,supply,BLOCK=rme_tile BUILD_DIR=$(BUILD)/rme_tile FAULT=supply \
	    FAULT_STAGE=3_global,supplies: [0-9]* supply pins)
	$(call expect_fault,macro_overlap,BLOCK=rme_top BUILD_DIR=$(BUILD)/rme_top BUILD_ROOT=$(BUILD) \
	    FAULT=macro_overlap FAULT_STAGE=2_floorplan FAULT_MOVE=u_sbank1.u_ram \
	    FAULT_ONTO=u_sbank0.u_ram,macros: [0-9]* faults)
	$(call expect_fault,macro_off_track,BLOCK=rme_top BUILD_DIR=$(BUILD)/rme_top BUILD_ROOT=$(BUILD) \
	    FAULT=macro_off_track FAULT_STAGE=2_floorplan FAULT_MOVE=u_tile5,macros: [0-9]* faults)
	@$(call prove_equivalence,rme_tile,$(BUILD)/rme_tile/3_global.v,$(CI_FAULTS)/equiv_tile,--break) \
	    > $(CI_FAULTS)/equiv.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(CI_FAULTS)/equiv.log; then \
	    echo "fault equiv: caught"; grep -h "Verdict" $(CI_FAULTS)/equiv.log; \
	else \
	    echo "fault equiv: exit $$status, 1 and NOT-EQUIVALENT expected"; tail -n 5 $(CI_FAULTS)/equiv.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Shift-mode constraints of the placed tile
# ------------------------------------------------------------------------------
# The committed constraints must pass, and the tile's constraints with scan_en
# held at 1 must fail on the endpoints that they leave untimed.
ci-modes-tile: $(BUILD)/rme_tile/3_global.odb
	$(MAKE) --no-print-directory check-modes MODES_LEVELS=rme_tile MODES_STAGE=3_global
	@mkdir -p $(CI_FAULTS)
	@if $(MAKE) --no-print-directory check-modes MODES_LEVELS=rme_tile MODES_STAGE=3_global \
	        MODES_SDC=tests/cases/rme_tile_shift_held.sdc FLAT_DIR=$(CI_FAULTS)/modes > $(CI_FAULTS)/modes.log 2>&1; then \
	    echo "fault shift_held: not caught"; exit 1; \
	elif grep -q "check-modes: FAIL check_setup: .* unconstrained endpoints" $(CI_FAULTS)/modes.log; then \
	    echo "fault shift_held: caught"; grep -h -m1 "FAIL check_setup" $(CI_FAULTS)/modes.log; \
	else \
	    echo "fault shift_held: stopped, but not by its check"; tail -n 5 $(CI_FAULTS)/modes.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Equivalence of the placed tile with its RTL
# ------------------------------------------------------------------------------
# $(call prove_equivalence,LEVEL,NETLIST,FOLDER,OPTIONS)
prove_equivalence = python3 tools/equiv/prove.py --top $(1) --netlist $(2) --work $(3) \
                    --threads $(THREADS) --budget $(EQUIV_BUDGET) $(4) $(RTL_$(1))

ci-equiv-tile: $(BUILD)/rme_tile/3_global.odb
	$(call prove_equivalence,rme_tile,$(BUILD)/rme_tile/3_global.v,$(CI_DIR)/equiv_tile)

# ------------------------------------------------------------------------------
# Early sign-off of the constraints
# ------------------------------------------------------------------------------
# Only SIGNOFF PARTIAL passes. The top is judged on its synthesized netlist,
# which needs the tile's views.
# $(call early_signoff,LEVEL,INPUT,OUT)
define early_signoff
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(1).toml -j $(THREADS) --early $(2) --out $(3) > $(3).txt 2>&1; \
	status=$$?; cat $(3).txt; \
	test $$status -eq 0 && tail -n 1 $(3).txt | grep -q '^SIGNOFF PARTIAL'
endef

ci-early-tile: $(BUILD)/rme_tile/3_global.odb
	$(call early_signoff,rme_tile,$(BUILD)/rme_tile/3_global.def,$(CI_DIR)/tile_early)

ci-early-top: $(BUILD)/rme_top/synth/synth.v
	$(call early_signoff,rme_top,$(BUILD)/rme_top/synth/synth.v,$(CI_DIR)/top_early)

# ------------------------------------------------------------------------------
# Floorplan and scan rules on the placed levels
# ------------------------------------------------------------------------------
ci-floorplan-tile:
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=rme_tile

ci-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=rme_top

# ------------------------------------------------------------------------------
# Scan shift through every chain of the placed levels
# ------------------------------------------------------------------------------
ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=4_place SCAN_BREAK=

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ------------------------------------------------------------------------------
# README pictures
# ------------------------------------------------------------------------------
# Small pictures of each level after detailed placement, committed in
# doc/images/ for the README.
doc/images/%_place.png: $(BUILD)/%/4_place.odb flow/lib/picture.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	PICTURE_DEF=$(BUILD)/$*/4_place.def PICTURE=$(abspath $@) PICTURE_WIDTH=800 \
	MACRO_LEFS="$(filter %.lef,$(MACROS_$*))" QT_QPA_PLATFORM=offscreen \
	timeout 900 $(VIEWER) -no_splash -gui flow/lib/picture.tcl > $(BUILD)/$*/logs/readme_picture.log 2>&1
	@test -s $@

doc/images/%_final.png: $(BUILD)/%/final/final.odb flow/lib/picture.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	PICTURE_DEF=$(BUILD)/$*/final/final.def PICTURE=$(abspath $@) PICTURE_WIDTH=800 \
	MACRO_LEFS="$(filter %.lef,$(MACROS_$*))" QT_QPA_PLATFORM=offscreen \
	timeout 900 $(VIEWER) -no_splash -gui flow/lib/picture.tcl > $(BUILD)/$*/logs/readme_final_picture.log 2>&1
	@test -s $@

readme-pictures: $(foreach level,rme_top rme_tile,doc/images/$(level)_place.png doc/images/$(level)_final.png)

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
help:
	@echo "ci                 the CI checks (the README's test command)"
	@echo "synth-tile ...     synth, floorplan, place, clock, views of rme_tile (-tile)"
	@echo "synth-top ...      synth, floorplan, place, clock of rme_top (-top)"
	@echo "check-floorplan    floorplan and scan rules on the placed levels"
	@echo "route-tile         global and detailed routing of rme_tile"
	@echo "final-tile         fill, final database and merged GDS of rme_tile"
	@echo "route-top          global and detailed routing of rme_top"
	@echo "final-top          fill, final database and the GDS of rme_top with its tiles"
	@echo "signoff            both levels to GDS, both whole sign-off runs and the own checks"
	@echo "flat-timing        setup and hold of the final top with its tiles linked flat"
	@echo "clock-skew         core-domain clock skew, flat and in the tile alone"
	@echo "check-modes        every endpoint constrained in the shift mode, both levels"
	@echo "reset-states       four-state simulation through reset, RTL and netlists"
	@echo "lane-check         lane freeze and operand latency in the RTL testbench"
	@echo "equiv-top          proof of the top's synthesized netlist against its RTL"
	@echo "handoff            GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, read back"
	@echo "scan-shift         shift simulation of the placed levels' scan chains (-tile, -top)"
	@echo "readme-pictures    pictures of both levels, placed and final, into doc/images"
	@echo "tool-versions      versions of the tools in use"

.PHONY: readme-pictures help
