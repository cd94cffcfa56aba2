# ==============================================================================
# route.tcl -- rme_tile routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals on M2 to M6 as placed; the clock keeps to M4 and above, as the tree
# was priced on M5. The tree of 32-flop clusters has half as many leaf nets
# again, and at an adjustment of 0.20 one gcell edge over the slice machines
# stayed one track short. With the accumulators' upper-half gates the same
# spot was one track short at 0.15 (run P2).
set clock_layers     M4-M6
set route_adjustment 0.10

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------
# Sign-off times each corner alone, and its hold came out 15 to 17 ps below
# this session's two-corner figure, most of all on inputs, whose budgets count
# from a reference register that sign-off picks at each corner. Hold is
# repaired to 20 ps, and inputs to a further 8 ps.
set route_setup_margin      10
set route_hold_margin       20
set route_input_hold_margin 8
set route_input_clock       clk
set route_repair_buffer     BUFx8_ASAP7_75t_L

# Detailed routing starts only within this setup miss (ps).
set route_setup_limit     10
