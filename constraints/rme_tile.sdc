# ==============================================================================
# rme_tile.sdc -- correlation tile timing, func and shift
# ==============================================================================
# Units: ps and fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Without SIGNOFF_MODE (the flow) the clock runs at its functional period. The
# flow and the shift mode leave scan_en free, so that the shift paths are timed
# and repaired for hold.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode flow
}

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
set clk_period [expr {$timing_mode eq "shift" ? 10000.0 : 889.0}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
if {$timing_mode eq "func"} {
    # Functional mode: the scan multiplexers and clock-gate test enables are off.
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode leaves scan_en free. Held at 1 by case analysis, a clock gate's
# test enable would let the timer pass no clock edge through the gate, and every
# register and SRAM behind a gate would go untimed. Free, the gates pass the
# clock, the scan hops and the scan_en paths are timed at the shift period, and
# the functional paths that come with them meet 10 ns by far.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------
# The timing views are written with block_view set, since a driving cell on the
# clock port would be counted into every arc of the view.
if {!([info exists ::block_view] && $::block_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# A tile output drives about 20 um of wire to a spine register of the top.
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets (all ports on clk)
# ------------------------------------------------------------------------------
# Every input is driven by a spine B register of the top that stands beside the
# tile's pin edge, and every output comes from a tile register. The outside part
# of a path is a clock-to-output or a setup time plus a buffered wire of under
# 100 um, about 150 ps at SS. Each direction is budgeted at 300 ps, about a third
# of the functional period, so that the top keeps twice what it needs and the
# tile's first and last registers stay at the pin edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tile_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 300 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# ------------------------------------------------------------------------------
# Test ports in the flow
# ------------------------------------------------------------------------------
# scan_en, scan_in and scan_out change only while the 10 ns shift clock runs,
# and only the functional mode holds scan_en by case analysis. The flow leaves
# them free so that the shift paths are repaired for hold, and bounds their
# setup by the shift period instead of the functional one.
if {$timing_mode eq "flow"} {
    set test_in  [get_ports {scan_en scan_in[0] scan_in[1]}]
    set test_out [get_ports {scan_out[0] scan_out[1]}]
    set_max_delay 10000 -from $test_in
    set_max_delay 10000 -to   $test_out
}
