# ==============================================================================
# tools.mk -- commands of the synthesis, layout and checking tools
# ==============================================================================
# Included by the Makefile, which names none of these tools itself.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,LOG): settings come by the environment (tools/synth.tcl).
synthesize = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# Synthesis runs at the slow corner and reads Liberty only.
SYNTH_EFFORT ?= medium

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG): a flow script of OpenROAD commands.
layout = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# The flow scripts source the router's own additions from here (run_hook).
export FLOW_HOOKS := tools/hooks

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Compiles and runs a netlist testbench at once, in four states from X. The
# scan shift script fills in {files} (a file list) and {top}.
SCAN_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps -f {files} --top {top}

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------
# $(call merge_gds,TOP,DEF,GDS,LEFS,CELL_GDS,LOG): the DEF's wiring with the
# kit's cell layouts, streamed by KLayout with the platform's layer map.
KLAYOUT          ?= klayout
MERGE_GDS_SCRIPT := tools/merge_gds.py
merge_gds = $(KLAYOUT) -zz -r $(MERGE_GDS_SCRIPT) -rd top=$(1) -rd in_def=$(2) -rd out_gds=$(3) \
            -rd lefs="$(4)" -rd cells="$(5)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(6) 2>&1
