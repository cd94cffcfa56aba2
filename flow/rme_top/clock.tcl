# ==============================================================================
# clock.tcl -- rme_top clock trees and repair behind them
# ==============================================================================

source flow/rme_top/setup.tcl
open_block {slow fast} $flow_build/4_place.odb

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The RTL's clock gates are the smallest size. Each drives a subtree of up to
# 512 flops, and its slow edge made the gated branches the latest of the tree
# (54 ps of skew in the tile, 91 ps at the top). A gate of four times the drive
# halves that.
set gates [swap_clock_gates $clock_gate_cell $clock_gate_strong]
puts "clock: $gates clock gates now $clock_gate_strong"
detailed_placement

# clk reaches the tiles, the SRAMs and the top's own registers; pclk only the
# APB bridge. Clock wires are priced on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set clock_tree_options {}
run_hook clock_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable {*}$clock_tree_options

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_block_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The half-size delay cells serve hold only; the SRAMs' inputs need about 50 ps
# of hold at every corner.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use   [get_lib_cells HB*xp67_ASAP7_75t_SL]
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $flow_build/reports/5_clock.skew.rpt
report_stage 5_clock
save_stage 5_clock
