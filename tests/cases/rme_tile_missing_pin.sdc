# ==============================================================================
# rme_tile_missing_pin.sdc -- tile constraints naming a pin that does not exist
# ==============================================================================
# The clock gate's enable pin is ENA, not ENB. Every flow stage must stop on it.

source constraints/rme_tile.sdc

set_multicycle_path 2 -setup -to [get_pins u_result_gate.u_icg/ENB]
