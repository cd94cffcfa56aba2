# ==============================================================================
# route.tcl -- rme_top routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals on M2 to M7, over the tiles on M7 only; M8 and M9 carry the supply
# mesh. The clock keeps to M4 and above, as the trees were priced on M5.
set clock_layers     M4-M7
set route_adjustment 0.20

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------
# As in the tile: sign-off times each corner alone, so hold is repaired to
# 20 ps and inputs to a further 8 ps.
set route_setup_margin      10
set route_hold_margin       20
set route_input_hold_margin 8
set route_input_clock       clk

# Detailed routing starts only within this setup miss (ps).
set route_setup_limit 10
