# ==============================================================================
# rme_tile_unclocked.sdc -- tile constraints leaving the result registers unclocked
# ==============================================================================
# The clock arc of the result clock gate is cut, so the 32 registers behind it
# have no clock. Every flow stage must stop on it.

source constraints/rme_tile.sdc

set_disable_timing -from CLK -to GCLK [get_cells u_result_gate.u_icg]
