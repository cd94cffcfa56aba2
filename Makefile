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
RTL_rme_tile := $(addprefix rtl/,rme_tile.v rme_lane.v rme_slice.v rme_clock_gate.v)
RTL_rme_top  := $(sort $(wildcard rtl/*.v))

KEEP_rme_tile := rme_lane rme_slice
KEEP_rme_top  := rme_loader rme_sequencer rme_ereader rme_feeder rme_postproc rme_regfile rme_apb_bridge

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
HOOKS    := $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

TILE_VIEWS := $(BUILD)/rme_tile/views
TILE_STAGE ?= 5_clock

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
# $(1): rme_tile or rme_top
define level_rules

$(BUILD)/$(1)/synth.sum: STAMP_SETTINGS = keep=$$(KEEP_$(1)) effort=$$(SYNTH_EFFORT)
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

$(BUILD)/$(1)/3_global.sum: $(BUILD)/$(1)/2_floorplan.odb flow/$(1)/setup.tcl flow/$(1)/scan.tcl \
		$$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_place.sum: $(BUILD)/$(1)/3_global.odb flow/$(1)/setup.tcl $$(FLOW_LIB) $$(HOOKS) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_clock.sum: $(BUILD)/$(1)/4_place.odb flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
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
		$(FLOW_LIB) FORCE
	$(stamp)

$(TILE_VIEWS)/rme_tile_%.lib: $(TILE_VIEWS).sum
	@mkdir -p $(TILE_VIEWS) $(BUILD)/rme_tile/logs
	BLOCK=rme_tile BUILD_DIR=$(BUILD)/rme_tile VIEW_STAGE=$(TILE_STAGE) VIEW_CORNER=$* \
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/rme_tile/logs/abstract_$*.log)

$(TILE_VIEWS)/rme_tile.lef: $(TILE_VIEWS)/rme_tile_slow.lib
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

check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/4_place.odb)
	@for level in $(CHECK_LEVELS); do \
	    log=$(BUILD)/$$level/logs/check_floorplan.log; \
	    BLOCK=$$level BUILD_DIR=$(BUILD)/$$level BUILD_ROOT=$(BUILD) CHECK_BREAK=$(CHECK_BREAK) \
	        $(call layout,scripts/check_floorplan.tcl,$$log); status=$$?; \
	    grep -h "^check:" $$log || cat $$log; \
	    test $$status -eq 0 || exit 1; \
	done

.PHONY: synth-tile floorplan-tile place-tile clock-tile views-tile synth-top floorplan-top place-top clock-top check-floorplan
