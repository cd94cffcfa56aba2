# ==============================================================================
# setup.tcl -- rme_tile settings by flow stage
# ==============================================================================

foreach library {kit stage floorplan scan} {
    source flow/lib/$library.tcl
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set block_netlist    [flow_setting NETLIST $flow_build/synth/synth.v]
set block_sdc        constraints/rme_tile.sdc
set block_macro_lefs {}
set block_macro_libs {}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization 0.58
set core_aspect      1.5
set core_margin      1.08
set signal_layers    M2-M6
set pin_layer        M5
set tap_distance     25

# Instance names (backslashes removed) by unit. A lane is one kept module, so
# all of its cells carry its path: row p, column j.
set lane_pattern  {^g_row\[(\d)\]\.g_column\[(\d+)\]\.u_lane\.}
set lanes_per_row 16

# Bit b of a slice register belongs to byte b/8, in the lane's column. Bytes 16
# to 20 only shift toward byte 15 and are left to placement.
set slice_pattern {^g_row\[(\d)\]\.u_slice\.(?:active_q|next_q)\[(\d+)\]}

# Clock gates of the lane stages of row p: operand, product and accumulator.
set row_gate_pattern {^g_row\[(\d)\]\.u_(?:operand|product|accum)_gate\.}

# Free room for buffers at the east side of each column.
set channel_width 0.432

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density 0.70

# Setup is repaired to 30 ps beyond the clock, the skew that each clock tree is
# allowed, so that the tree and its hold repair do not start from a miss.
set place_setup_margin 30

# Units for the cell report, the first match counting.
set block_units [list \
    lanes          $lane_pattern \
    slice_regs     $slice_pattern \
    slice_machines {^g_row\[\d\]\.u_slice\.} \
    edge_registers {^[a-z_0-9]+(?:\[\d+\])?\$} \
    repair_buffers {^(?:rebuffer|remap|load_slew|hold|split|wire|place)\d} \
    clock_tree     {^(?:clkbuf|clkload|cts)} \
    taps_endcaps   {^(?:TAP_|PHY_)} \
]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable   scan_en
set scan_strip_um 8.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_buffers  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_gate_cell   ICGx1_ASAP7_75t_L
set clock_gate_strong ICGx4_ASAP7_75t_L
set clock_max_skew 30

# Leaf clusters of 64 flops (two lanes' accumulators) left 78 ps of clock-pin
# slew at TT against 60 after routing (run R1). Clusters of at most 32 flops
# within 20 um bring the estimate at SS from 120 to 81 ps, about 53 ps at TT.
set clock_cluster_size     32
set clock_cluster_diameter 20
