# ==============================================================================
# route.tcl -- rme_top routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals on M2 to M7, over the tiles on M7 only; M8 and M9 carry the supply
# mesh. The clock keeps to M4 and above, as the trees were priced on M5.
set clock_layers     M4-M7
set route_adjustment 0.05

# The gap between the SRAM rows carries the repeaters of the wires that cross
# the bank block. Its M2, M4 and M6 stayed one track over on a few gcell edges
# at every adjustment tried (57 edges at 0.20, 4 at 0.10, 3 at 0.05), and the
# detailed router cleared those in its sixth pass with no violation left. The
# M5 straps at 5.4 um add via stacks across the gap's M4, and 6 edges, one or
# two tracks over, then stayed beside the SRAMs' east edges (run R4).
set route_overflow_limit 8

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------
# As in the tile: sign-off times each corner alone, so hold is repaired to
# 20 ps and the streams' inputs to a further 8 ps. The APB inputs keep their
# pclk budgets.
set route_setup_margin      10
set route_hold_margin       20
set route_input_hold_margin 8
set route_input_clock       clk
set route_repair_buffer     BUFx8_ASAP7_75t_L
set route_input_ports       {s_feat_* m_res_tready}

# Detailed routing starts only within this setup miss (ps).
set route_setup_limit 10
