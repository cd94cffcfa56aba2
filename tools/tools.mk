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

# The same for the RTL testbench with the lane checker bound in, one run a
# call, with the run's plusargs appended. Four threads at most.
RTL_SIMULATOR = $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4 -f {files} --top {top}

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions
