# ==============================================================================
# clock.tcl -- rme_tile clock tree and repair behind it
# ==============================================================================

source flow/rme_tile/setup.tcl
open_block {slow fast} $flow_build/4_place.odb

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The RTL's clock gates are the smallest size. Each drives a subtree of up to
# 512 flops, and its slow edge made the gated branches the latest of the tree
# (54 ps of skew in the tile, 91 ps at the top). A gate of four times the drive
# halves that.
set gates [swap_clock_gates $clock_gate_cell $clock_gate_strong]
puts "clock: $gates clock gates now $clock_gate_strong"
detailed_placement

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and
# above, at about 19.
set_wire_rc -clock -layer M5

set clock_tree_options {}
run_hook clock_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_block_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The half-size delay cells serve hold only. Hold is kept 6 ps beyond the
# uncertainty, which flat timing across the levels takes from a block.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use   [get_lib_cells HB*xp67_ASAP7_75t_SL]
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $flow_build/reports/5_clock.skew.rpt
report_stage 5_clock
save_stage 5_clock
