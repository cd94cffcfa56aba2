# ==============================================================================
# place.tcl -- repair and detailed placement
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_block slow $flow_build/3_global.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Slew, load and fan-out first (scan_en gets its buffer tree here), then setup
# on estimated wires. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_place
report_units $block_units $flow_build/reports/4_place.units
save_stage 4_place
