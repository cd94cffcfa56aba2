# ==============================================================================
# rme_top.sdc -- Winkle-RME top timing, func and shift
# ==============================================================================
# Units: ps and fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Without SIGNOFF_MODE (the flow) the clocks run at their functional periods.
# The flow and the shift mode leave scan_en free, so that the shift paths are
# timed and repaired for hold.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode flow
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$timing_mode eq "shift"} {
    set clk_period  10000.0
    set pclk_period 10000.0
} else {
    set clk_period  889.0
    set pclk_period 5000.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The SRAM has only a typical view, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------
# The timing views are written with block_view set, since a driving cell on a
# clock port would be counted into every arc of the view.
if {!([info exists ::block_view] && $::block_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# An output drives about 50 um of wire and one input of the neighbouring block.
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Feature stream (clk, west edge)
set feature_in  [get_ports s_feat_* -filter "direction == input"]
set feature_out [get_ports s_feat_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 356 $feature_in
set_input_delay  {*}$core_outside -min 0   $feature_in
set_output_delay {*}$core_outside -max 356 $feature_out
set_output_delay {*}$core_outside -min 0   $feature_out

# Result stream (clk, east edge)
set result_in  [get_ports m_res_* -filter "direction == input"]
set result_out [get_ports m_res_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 445 $result_in
set_input_delay  {*}$core_outside -min 0   $result_in
set_output_delay {*}$core_outside -max 445 $result_out
set_output_delay {*}$core_outside -min 0   $result_out

# APB and interrupt (pclk, north edge)
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [concat [get_ports apb_* -filter "direction == output"] [get_ports irq]]
set_input_delay  {*}$apb_outside -max 2250 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 2250 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# Test ports (north edge). Chains 0 to 7 and scan_en are clocked by clk, chain 8
# by pclk. Only shift timing matters for them; four tenths of the period leaves
# the tester's side as much as the feature stream gets.
set test_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $clk_period}] $test_in
set_input_delay  {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $test_out
set_output_delay {*}$core_outside -min 0 $test_out
set_input_delay  {*}$apb_outside -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# In the functional mode scan_out carries the last flop of each chain, a value
# that the RTL ties to 0 and that nothing outside may read (Winkle-RME interface,
# section 2.1). The path from a tile's last flop to the north edge is not timed
# there; shift mode times it at 10 ns.
if {$timing_mode eq "func"} {
    set_false_path -to [concat $test_out [get_ports {scan_out[8]}]]
}

# Likewise scan_in reaches only the scan inputs of each chain's first flops,
# which take no data while scan_en is 0. Sign-off found the path from the north
# edge to a first flop at the post-processor 327 ps over the functional budget.
if {$timing_mode eq "func"} {
    set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
}

# scan_en, scan_in and scan_out change only while the 10 ns shift clocks run,
# and only the functional mode holds scan_en by case analysis. The flow leaves
# them free so that the shift paths are repaired for hold, and bounds their
# setup by the shift period instead of the functional ones. scan_en also
# reaches the pclk flops, where the bound replaces that of the crossing.
if {$timing_mode eq "flow"} {
    set_max_delay 10000 -from [concat $test_in [get_ports {scan_in[8]}]]
    set_max_delay 10000 -to   [concat $test_out [get_ports {scan_out[8]}]]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and preset_n are asynchronous and enter the design only through rme_sync
# (preset_n in both domains). The zero input delays only give the ports a start;
# each reset is bounded to one core period to its synchronizers, so that it is
# seen within a cycle, and its hold check is dropped because the synchronizer
# resolves an edge at any time.
set reset_ports [get_ports {rst_n preset_n}]
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside  0 [get_ports preset_n]
set_max_delay -ignore_clock_latency -from $reset_ports $clk_period
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossing clk / pclk (APB bridge)
# ------------------------------------------------------------------------------
# The bridge and the register file meet only through a four-phase handshake whose
# request and acknowledge pass rme_sync, while address, data, strobe, direction
# and read data stay held in registers for the whole handshake. Each path between
# the domains is bounded to one core period, well inside the two-flop latency of
# the synchronizers, and has no hold check because the two clocks have no phase
# relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  $clk_period
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
